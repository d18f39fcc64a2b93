# registers: r0 ethertype, r1 outer or only vlan id, r2 inner vlan id, r3 l3 offset,
# r4 l4 offset (0 for fragments and malformed headers), r5 ip protocol or next header,
# r6 source port, r7 destination port
# key: k0 to k3 addresses (ipv6: low 32 bits of each), k4 k5 ports, k6 protocol, k7 ethertype
# untagged ipv4 and frames that are not ip use only the first 43 words
# end codes: 10 not ip, 20 malformed ip, 41 ipv4 tcp, 42 ipv4 udp, 43 ipv4 other, 44 ipv4 fragment,
# 61 ipv6 tcp, 62 ipv6 udp, 63 ipv6 other

# ethertype
eth:        add   r0, f, 0          @12 == 0800 -> v4_eth
            nop                     @12 == 86dd -> v6_eth
            nop                     @12 == 8100 -> vlan
            nop                     @12 == 88a8 -> qinq
not_ip:     key   k7, r0
            lookup
            end   0x10

# untagged ipv4, l3 at 14
# the window moves to the l4 header less two bytes, since l3 starts two bytes past a word
v4_eth:     add   r3, zero, 14      @14 & f000 != 4000 -> bad_l3
            key   k7, r0            @14 & 0c00 == 0000 -> bad_l3
            shr   r4, f, 6          @14 & 0f00 == 0400 -> bad_l3
            nop                     @22 & ff00 == 0000 -> bad_l3
            add   r5, f, 0          @22 & 00ff
            key   k0, f             @26
            key   k1, f             @28
            key   k2, f             @30
            key   k3, f             @32
            key   k6, r5            @20 & 1fff != 0000 -> v4_fragment
            nop                     @22 & 00ff == 0011 -> v4_eth_udp
            win   r4, 12            @22 & 00ff == 0006 -> v4_tcp
            add   r4, base, 2       -> v4_other
v4_eth_udp: win   r4, 12            -> v4_udp

# l4 ports, the window starts two bytes before the l4 header
v4_tcp:     add   r4, base, 2
            add   r6, f, 0          @2
            add   r7, f, 0          @4
            key   k4, r6
            key   k5, r7
            lookup
            end   0x41

v4_udp:     add   r4, base, 2
            add   r6, f, 0          @2
            add   r7, f, 0          @4
            key   k4, r6
            key   k5, r7
            lookup
            end   0x42

# no ports
v4_other:   lookup
            end   0x43

v4_fragment: add  r4, zero, 0
            lookup
            end   0x44

bad_l3:     add   r4, zero, 0
            lookup
            end   0x20

# one 802.1q tag
vlan:       add   r1, f, 0          @14 & 0fff
            add   r0, f, 0          @16 == 0800 -> v4_vlan
            nop                     @16 != 86dd -> not_ip

# ipv6 behind one tag, l3 at 18
v6_vlan:    add   r3, zero, 18      @18 & f000 != 6000 -> bad_l3
            key   k7, r0            @24 & 00ff == 0000 -> bad_l3
            shr   r5, f, 8          @24 & ff00
            key   k0, f             @38
            key   k1, f             @40
            key   k2, f             @54
            key   k3, f             @56
            key   k6, r5            @24 & ff00 == 1100 -> v6_vlan_udp
            win   zero, 56          @24 & ff00 == 0600 -> v6_tcp
            add   r4, base, 2       -> v6_other
v6_vlan_udp: win  zero, 56          -> v6_udp

# 802.1ad outer tag, 802.1q inner tag
qinq:       add   r1, f, 0          @14 & 0fff
            nop                     @16 != 8100 -> not_ip
            add   r2, f, 0          @18 & 0fff
            add   r0, f, 0          @20 == 0800 -> v4_qinq
            nop                     @20 != 86dd -> not_ip

# ipv6 behind two tags, l3 at 22
v6_qinq:    add   r3, zero, 22      @22 & f000 != 6000 -> bad_l3
            key   k7, r0            @28 & 00ff == 0000 -> bad_l3
            shr   r5, f, 8          @28 & ff00
            key   k0, f             @42
            key   k1, f             @44
            key   k2, f             @58
            key   k3, f             @60
            key   k6, r5            @28 & ff00 == 1100 -> v6_qinq_udp
            win   zero, 60          @28 & ff00 == 0600 -> v6_tcp
            add   r4, base, 2       -> v6_other
v6_qinq_udp: win  zero, 60          -> v6_udp

# untagged ipv6, l3 at 14
v6_eth:     add   r3, zero, 14      @14 & f000 != 6000 -> bad_l3
            key   k7, r0            @20 & 00ff == 0000 -> bad_l3
            shr   r5, f, 8          @20 & ff00
            key   k0, f             @34
            key   k1, f             @36
            key   k2, f             @50
            key   k3, f             @52
            key   k6, r5            @20 & ff00 == 1100 -> v6_eth_udp
            win   zero, 52          @20 & ff00 == 0600 -> v6_tcp
            add   r4, base, 2       -> v6_other
v6_eth_udp: win   zero, 52          -> v6_udp

# ipv4 behind one tag, l3 at 18
v4_vlan:    add   r3, zero, 18      @18 & f000 != 4000 -> bad_l3
            key   k7, r0            @18 & 0c00 == 0000 -> bad_l3
            shr   r4, f, 6          @18 & 0f00 == 0400 -> bad_l3
            nop                     @26 & ff00 == 0000 -> bad_l3
            add   r5, f, 0          @26 & 00ff
            key   k0, f             @30
            key   k1, f             @32
            key   k2, f             @34
            key   k3, f             @36
            key   k6, r5            @24 & 1fff != 0000 -> v4_fragment
            nop                     @26 & 00ff == 0011 -> v4_vlan_udp
            win   r4, 16            @26 & 00ff == 0006 -> v4_tcp
            add   r4, base, 2       -> v4_other
v4_vlan_udp: win  r4, 16            -> v4_udp

# ipv4 behind two tags, l3 at 22
v4_qinq:    add   r3, zero, 22      @22 & f000 != 4000 -> bad_l3
            key   k7, r0            @22 & 0c00 == 0000 -> bad_l3
            shr   r4, f, 6          @22 & 0f00 == 0400 -> bad_l3
            nop                     @30 & ff00 == 0000 -> bad_l3
            add   r5, f, 0          @30 & 00ff
            key   k0, f             @34
            key   k1, f             @36
            key   k2, f             @38
            key   k3, f             @40
            key   k6, r5            @28 & 1fff != 0000 -> v4_fragment
            nop                     @30 & 00ff == 0011 -> v4_qinq_udp
            win   r4, 20            @30 & 00ff == 0006 -> v4_tcp
            add   r4, base, 2       -> v4_other
v4_qinq_udp: win  r4, 20            -> v4_udp

# ipv6 ports
v6_tcp:     add   r4, base, 2
            add   r6, f, 0          @2
            add   r7, f, 0          @4
            key   k4, r6
            key   k5, r7
            lookup
            end   0x61

v6_udp:     add   r4, base, 2
            add   r6, f, 0          @2
            add   r7, f, 0          @4
            key   k4, r6
            key   k5, r7
            lookup
            end   0x62

v6_other:   lookup
            end   0x63

