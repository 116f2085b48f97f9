====
Runs
====

Each row is one layout run of the full design at the specification's clock
(0.952 ns up to release 2.1, 0.869 ns from release 3.0), timed at the SS corner with 5% OCV and the specification's
uncertainty, hold at the FF corner. Slack is in ps from the flow's own
reports (placement parasitics before routing, extracted ones after it), area
in um2 of standard cells and macros, and instances exclude tap and fill
cells. Overflow counts global-route edges short of tracks; for release 3.0
it gives the tracks over the adjusted capacity at the first global route and
after repair. A record of each
run that decided something is in the file named in the last column.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - QUEUE_DEPTH
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - instances
     - record
   * - depth survey, first synthesis
     - 2ece348 less its arbiter change
     - 24
     - placement
     - -0.4
     - -0.4
     - not run
     - not run
     - not run
     - 19,328
     - 92,922
     - queue_depth.rst
   * - depth survey
     - 2ece348 less its arbiter change
     - 16
     - placement
     - -99.3
     - not kept
     - not run
     - not run
     - not run
     - not kept
     - 83,132
     - queue_depth.rst
   * - trial placement
     - bb49c00
     - 17
     - placement
     - 0.0
     - 0.0
     - not run
     - not run
     - not run
     - 17,566
     - 84,316
     - trial_place.rst
   * - first full flow
     - d93c958
     - 17
     - GDS, whole sign-off
     - +19.7
     - 0.0
     - +5.4
     - 0
     - 0
     - 18,424
     - 93,269
     - signoff_first.rst
   * - denser grid, port reset gates
     - 59a69fd with the grid of 7fd9c98
     - 17
     - GDS, power and IR sign-off
     - -34.6
     - -102.4
     - +8.2
     - 0
     - 0
     - 18,320
     - 91,788
     - ir_drop.rst, reset_gates.rst
   * - AXI readies on the AXI reset
     - 0a7ab6d
     - 17
     - GDS, whole sign-off
     - +24.8
     - 0.0
     - +7.7
     - 0
     - 0
     - 18,424
     - 92,888
     - signoff_final.rst
   * - pops counted in their own cycle, fill and redirect windows
     - ec7a9db
     - 17
     - placement
     - +17.9
     - not kept
     - not run
     - not run
     - not run
     - not kept
     - not kept
     - throughput.rst
   * - chains ordered along the clock leaves
     - 0a7ab6d with the reorder of b69b58b
     - 17
     - GDS, timing sign-off
     - +27.7
     - 0.0
     - +7.2
     - 0
     - 0
     - not kept
     - 89,726
     - growth.rst
   * - frozen outline, queue and fetch changes, reorder
     - c8b51b6
     - 17
     - GDS, whole sign-off
     - +28.4
     - 0.0
     - +9.2
     - 0
     - 0
     - 18,121
     - 88,180
     - growth.rst, signoff_release.rst
   * - ECO stage on a damaged copy
     - c8b51b6, damage and stage of dc24cf4
     - 17
     - ECO, timing sign-off
     - +6.4
     - 0.0
     - +0.9
     - not run
     - 0
     - not kept
     - not kept
     - eco.rst
   * - release 1.1 ECO, patch mapped at 850 ps
     - working copy before c7d7969
     - 17
     - ECO, routed
     - -138.1
     - not kept
     - +9.2
     - not run
     - 0
     - not kept
     - not kept
     - eco_refusal.rst
   * - release 1.1 ECO, reset tapped at the root of its tree
     - c7d7969
     - 17
     - ECO, routed, views
     - +20.1
     - 0.0
     - +9.2
     - not run
     - 0
     - not kept
     - not kept
     - eco_refusal.rst
   * - release 1.1 ECO, reset tapped at a leaf
     - working copy between c7d7969 and 3dcae20
     - 17
     - ECO, routed
     - +3.9
     - 0.0
     - +9.1
     - not run
     - 0
     - not kept
     - not kept
     - eco_refusal.rst
   * - release 1.1 ECO
     - ee4a9e2
     - 17
     - ECO, GDS, whole sign-off
     - +16.4
     - 0.0
     - +9.2
     - not run
     - 0
     - 18,213
     - 88,775
     - eco_refusal.rst
   * - revision 1 merged, 1.0 floorplan (CI)
     - 5bab0db
     - 17
     - GDS
     - +23.3
     - 0.0
     - +7.8
     - 0
     - 0
     - 18,147
     - 88,235
     - release_2.0.rst
   * - hold repair keeps 40 ps of setup
     - a6c9c16
     - 17
     - GDS
     - +23.4
     - 0.0
     - +9.2
     - 0
     - 0
     - not kept
     - 88,100
     - release_2.0.rst
   * - pins from the pin table
     - 8e12634
     - 17
     - GDS
     - +21.1
     - 0.0
     - +7.2
     - 0
     - 0
     - not kept
     - 87,659
     - release_2.0.rst
   * - queue registers in columns of their own
     - 8e12634 with column regions
     - 17
     - placement
     - -298.4
     - -214,806.6
     - not run
     - not run
     - not run
     - 17,707
     - not kept
     - release_2.0.rst
   * - queue output registers in regions
     - 8e12634 with output regions
     - 17
     - placement
     - 0.0
     - 0.0
     - not run
     - not run
     - not run
     - 17,568
     - not kept
     - release_2.0.rst
   * - output regions and seed columns
     - 1a13000
     - 17
     - GDS
     - +34.6
     - 0.0
     - +8.1
     - 0
     - 0
     - not kept
     - 87,380
     - release_2.0.rst
   * - release 2.0 layout, spares
     - 03f28a8
     - 17
     - GDS, whole sign-off
     - +24.0
     - 0.0
     - +8.7
     - 0
     - 0
     - 18,253
     - 88,679
     - release_2.0.rst
   * - placement repair 10 ps past zero
     - 08d0a57 with the margin
     - 17
     - GDS, sign-off slack
     - +20.9
     - 0.0
     - +0.5 (sign-off -7.1)
     - 0
     - 0
     - not kept
     - 89,693
     - release_2.0.rst
   * - metal-only trial, mapped for area, no fanout limit
     - 4a4bdd3 less the mapping changes
     - 17
     - GDS
     - -203.9
     - -1,473.3
     - +9.0
     - none reported
     - 0
     - 18,253
     - 88,679
     - release_2.1.rst
   * - metal-only trial, fanout 4
     - 4a4bdd3 less the mapping changes
     - 17
     - GDS
     - -113.8
     - -449.5
     - +9.0
     - none reported
     - 0
     - 18,253
     - 88,679
     - release_2.1.rst
   * - metal-only trial, decode held to fewest levels
     - 4a4bdd3 less the mapping changes
     - 17
     - GDS
     - -17.5
     - -23.0
     - +9.0
     - none reported
     - 0
     - 18,253
     - 88,679
     - release_2.1.rst
   * - metal-only trial, levelled wanted places
     - 4a4bdd3 less the stand-in types
     - 17
     - GDS
     - -6.8
     - -6.8
     - +8.9
     - none reported
     - 0
     - 18,253
     - 88,679
     - release_2.1.rst
   * - release 2.1 layout, metal-only stage
     - 4a4bdd3
     - 17
     - GDS, whole sign-off
     - +24.0
     - 0.0
     - +9.1
     - none reported
     - 0
     - 18,253
     - 88,679
     - release_2.1.rst
   * - 3.0 first placement, revision 2 unchanged
     - e17c643
     - 17
     - placement
     - -43.0
     - -7,469.5
     - not run
     - not run
     - not run
     - 18,087
     - not counted
     - release_3.0.rst
   * - 3.0 revision 2 unchanged, whole flow
     - e17c643
     - 17
     - GDS, sign-off slack
     - -5.7 (sign-off -1.8)
     - -92.1
     - +10.0
     - 35 / 15
     - 0
     - 18,662
     - 93,606
     - release_3.0.rst
   * - overflow attempt 1: router capacities in placement
     - e17c643 with the setting
     - 17
     - detailed route
     - -22.5 (route stage)
     - -4,574.4
     - +10.5
     - 58 / 58
     - 0
     - 18,565
     - 92,410
     - release_3.0.rst
   * - overflow attempt 2: density cap over unit spreads
     - e17c643 with the blockages
     - 17
     - global route, stopped
     - -25.9 (route stage)
     - -5,139.3
     - +5.8
     - 315 / 243
     - not run
     - not counted
     - not counted
     - release_3.0.rst
   * - overflow attempt 3: less held back on M4 and M6
     - e17c643 with the setting
     - 17
     - detailed route
     - -19.1 (route stage)
     - -3,646.3
     - +10.6
     - 11 / 15
     - 0
     - 18,561
     - 92,343
     - release_3.0.rst
   * - 3.0 RTL, memories one level above the leaf
     - b8f6577
     - 17
     - GDS
     - +8.9
     - 0.0
     - +8.7
     - 123 / 65
     - 0
     - 18,473
     - 91,326
     - release_3.0.rst
   * - 3.0 RTL, memories two levels above the leaf
     - 3c59dce
     - 17
     - GDS, whole sign-off
     - +18.1 (sign-off +29.1)
     - 0.0
     - +8.5 (sign-off +8.4)
     - 121 / 87
     - 0
     - 18,566
     - 93,089
     - release_3.0.rst
   * - overflow attempt 4: crossbar gates padded
     - c770877
     - 17
     - GDS
     - +9.2
     - 0.0
     - +8.3
     - 70 / 33
     - 0
     - 18,433
     - 91,665
     - release_3.0.rst
   * - release 3.0 layout
     - 8333995
     - 17
     - GDS, whole sign-off, release run
     - -16.2 on scan_en only (sign-off +18.5)
     - -41.6
     - +9.3 (sign-off +5.8)
     - 69 / 54
     - 0
     - 18,389
     - 89,888
     - release_3.0.rst
   * - 3.1 flow: scan_en held at 0 in func, shift mode
     - b5360b9
     - 17
     - GDS, sign-off timing
     - +12.2 (sign-off +25.4)
     - 0.0
     - +9.7 (sign-off +9.8)
     - 49 / 22
     - 0
     - 18,275
     - 88,641
     - flow_3.1.rst
   * - 3.1 memory clock gates, gates where placement put them
     - 8a6587b less the gate move
     - 17
     - GDS
     - +1.6
     - 0.0
     - +8.4
     - 116 / 77
     - 0
     - not kept
     - 90,940
     - flow_3.1.rst
   * - 3.1 memory clock gates beside their memories
     - 8a6587b
     - 17
     - GDS, sign-off timing
     - +9.3 (sign-off +21.3)
     - 0.0
     - +8.5 (sign-off +8.0)
     - 118 / 73
     - 0
     - 18,274
     - 88,910
     - flow_3.1.rst
   * - 3.1 port registers early, one buffer a leaf, every leaf
     - dbd3831 less its kept rule
     - 17
     - GDS
     - +21.2
     - 0.0
     - +7.4
     - not kept
     - 0
     - not kept
     - 88,910
     - flow_3.1.rst
   * - 3.1 port registers clocked early
     - dbd3831
     - 17
     - GDS, sign-off timing
     - +13.1 (sign-off +26.1)
     - 0.0
     - +8.5 (sign-off +8.0)
     - 138 / 85
     - 0
     - 18,267
     - 88,829
     - flow_3.1.rst
   * - 3.1 register clock gates, four-thread trial
     - ee3fc42
     - 17
     - final, sign-off slack, power and placement
     - -9.1 on scan_en only (sign-off -0.3)
     - -10.2
     - +9.5 (sign-off +9.2)
     - 94 / 35
     - 0
     - 18,266
     - 86,417
     - register_gates.rst
   * - 3.1 register clock gates, DROPPED gate exact, four-thread trial
     - 6cc581e
     - 17
     - final, sign-off slack, power and placement
     - -18.4 on scan_en only (sign-off +14.7)
     - -186.7
     - +8.6 (sign-off +8.4)
     - 85 / 33
     - 0
     - 18,115
     - 85,481
     - register_gates.rst
   * - 3.1 memory clock gates alone, with 3.0's flow, four-thread trial
     - 669102d
     - 17
     - GDS, sign-off power and placement
     - +13.7
     - 0.0
     - +9.2
     - 139 / 69
     - 0
     - 18,619
     - 93,805
     - release_3.1.rst
   * - release 3.1 layout
     - f278ec6
     - 17
     - GDS, whole sign-off
     - +21.1 (sign-off +29.0)
     - 0.0
     - +7.1 (sign-off +6.3)
     - 147 / 69
     - 0
     - 17,829
     - 82,481
     - release_3.1.rst
   * - 3.1 overflow attempt 1: gates behind the line tops padded, four threads
     - a02cde8 with the padding
     - 17
     - global route
     - +13.3 (route stage)
     - 0.0
     - +10.0
     - 149 / 91
     - not run
     - 17,946
     - 83,021
     - overflow_3.1.rst
   * - 3.1 overflow attempt 2: placement density 0.56, four threads
     - a02cde8 with the setting and 10ade37
     - 17
     - global route
     - +22.1 (route stage)
     - 0.0
     - +10.2
     - 83 / 47
     - not run
     - 17,819
     - 82,390
     - overflow_3.1.rst
   * - 3.1 overflow attempt 3: fetch control padded, four threads
     - a02cde8 with the padding and 10ade37
     - 17
     - global route
     - +0.1 (route stage)
     - 0.0
     - +10.1
     - 103 / 52
     - not run
     - 17,877
     - 82,657
     - overflow_3.1.rst
   * - 3.1 memory clock taps, four threads
     - c1db703
     - 17
     - final, sign-off timing, clocks, placement and macros
     - +16.7 (sign-off +30.9)
     - 0.0
     - +9.6 (sign-off +9.3)
     - 127 / 60
     - 0
     - 17,793
     - 82,190
     - memory_clocks_3.1.rst
   * - 3.1 hold cells and recovery stage on f278ec6's placement
     - 191f608
     - 17
     - GDS, sign-off timing, clocks and power
     - +4.1 (sign-off +10.6)
     - 0.0
     - +8.8 (sign-off +8.6)
     - 165 / 103
     - 0
     - 17,581
     - 80,924
     - recover_3.1.rst
   * - 3.1 placement density 0.56 and recovery, 10 ps floor
     - 216c802
     - 17
     - GDS, sign-off slack and power
     - +10.0 (sign-off +9.7)
     - 0.0
     - +8.8 (sign-off +8.4)
     - 83 / 57
     - 0
     - 17,540
     - not recorded
     - recover_3.1.rst
   * - 3.1 placement density 0.56 and recovery, 12 ps floor
     - a977094
     - 17
     - GDS, sign-off slack
     - +12.0 (sign-off +7.8)
     - 0.0
     - +8.9 (sign-off +8.4)
     - 83 / 57
     - 0
     - 17,541
     - not recorded
     - recover_3.1.rst
   * - release 3.1 layout
     - 722b02e (flow of d29fc2c)
     - 17
     - GDS, whole sign-off, release run
     - +10.0 (sign-off +8.5)
     - 0.0
     - +8.4 (sign-off +6.2)
     - 92 / 46
     - 0
     - 17,533
     - 80,600
     - release_3.1.rst
   * - release 3.2 layout, line-request order
     - b83d32b (flow of bd7020e)
     - 17
     - GDS, whole sign-off, release run
     - +10.1 (sign-off +12.5)
     - 0.0
     - +9.1 (sign-off +8.0)
     - 87 / 42
     - 0
     - 17,452
     - 79,196
     - release_3.2.rst
