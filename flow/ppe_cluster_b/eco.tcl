# functional ECO of revision B
set eco_reserve_label "dispatcher engine choice"
set eco_reserve_pins {u_dispatch.pick_*/D}
# the sizing keeps 60 ps of setup on the placement estimate for the route to spend
set eco_reserve_ps 60
# the RTL ties the scan outputs low, and the chains drive them after stitching
set eco_ignored_ports {scan_out*}
# the comparison proves every input unchanged that it leaves out, so no register needs to be named
set eco_forced_registers {}
set eco_reroute_nets {}
# the top's route visits every tile of the cluster in each of its first passes
set eco_route_threads 12
# the new limit register drives compares beside every engine's credit count, so the sizing may buffer the new nets
set eco_sizing_buffers 1
# each limit register feeds a compare beside every engine, so it takes the scan flop drive that times best
set eco_register_drives {1 2 3 4}
# the ring's address decode now drives the limit's write decode across the level too, so its gates may be resized
set eco_resize_drivers 1
# the ring's registers lie across the level from the limit's write decode
set eco_split_distance 40
# the router's rule checker runs again on the routed nets' wires, gathered on a 10 um grid with 1 um around them
set eco_drc_window 10
set eco_drc_margin 1.0
