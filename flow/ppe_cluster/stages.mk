CTS_SCRIPT := flow/ppe_cluster/cts.tcl
CTS_PARTS := flow/ppe_cluster/port_gates.tcl
GLOBAL_ROUTE_SCRIPT := flow/ppe_cluster/global_route.tcl
ECO_SCRIPT := flow/ppe_cluster/eco.tcl
# the ECO's route runs in a second session, after the first has saved its database and ended
ECO_ROUTE_SCRIPT := flow/ppe_cluster/eco_route.tcl
ECO_PARTS := flow/ppe_cluster/eco_swaps.tcl flow/ppe_cluster/port_wires.tcl flow/ppe_cluster/eco_clock.tcl $(ECO_ROUTE_SCRIPT)
GLOBAL_ROUTE_PARTS := flow/ppe_cluster/port_wires.tcl

# The detailed route is a stage of its own, since it takes most of the top's build. The route stage then repairs
# what the router left and fills the rows, and a change there does not route the top again.
ROUTE_SCRIPT := flow/ppe_cluster/route_finish.tcl
ROUTE_REPAIR := flow/ppe_cluster/route_repair.tcl
$(BUILD)/route.stamp: $(BUILD)/route_wires.odb
.PHONY: route_wires
route_wires: $(BUILD)/route_wires.odb
$(BUILD)/route_wires.stamp $(BUILD)/route_wires.odb: private THREADS = $(ROUTE_THREADS)
$(BUILD)/route_wires.stamp: flow/ppe_cluster/route_wires.tcl flow/$(BLOCK)/clock.tcl flow/$(BLOCK)/route.tcl $(AFTER_PLACE) \
  $(BUILD)/global_route.odb FORCE
	$(stamp)
$(BUILD)/route_wires.odb: $(BUILD)/route_wires.stamp
	$(OPENROAD) -log $(BUILD)/logs/route_wires.log flow/ppe_cluster/route_wires.tcl
