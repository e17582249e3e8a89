Runs
====

Each row is one run of the flow that decided something. The state is the commit the working tree
was based on and the synthesis key of the level (``build/LEVEL/synth.key``), since the RTL was
still changing under the runs. Setup slack is at the slow corner, hold slack the worse of the
slow and fast corners, both in ps on the functional SDC; placement and tree stages are timed on
estimated wires, routed stages on extracted ones. Overflow is the global router's count of
track crossings over capacity; "free" means that every such gcell edge still had free tracks and
the router reported no overflow. Area is the standard-cell area without fill, taps and end caps.

.. list-table::
   :header-rows: 1

   * - Run
     - State
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - 01
     - 3008316, before and after
     - slice, encoder
     - synthesis
     - see record
     -
     -
     -
     -
     - 6,494, 7,295
   * - 02a
     - 3008316+
     - encoder
     - global route, no pin access
     -
     -
     -
     -
     -
     -
   * - 02b
     - 3008316+
     - encoder
     - global route, failed
     -
     -
     -
     - 27,545
     -
     -
   * - 02c
     - 3008316+
     - encoder
     - global route, failed
     -
     -
     -
     - 18,806
     -
     -
   * - 02d
     - 3008316+
     - encoder
     - GDS
     - 32.8
     - 0
     - 12.0
     - 171 (free)
     - 0
     - 7,268
   * - 03a
     - 3008316+
     - slice
     - global route, failed
     -
     -
     -
     - 54,245
     -
     -
   * - 03b to 03e
     - 3008316+
     - slice
     - global route, failed
     -
     -
     -
     - 17,627 to 29,374
     -
     -
   * - 03f
     - 3008316+
     - slice
     - detailed route
     -
     -
     -
     - 3,715 (free)
     - 0
     -
   * - 05
     - fe6718d+, 66870d5310dc5be4
     - encoder
     - placement
     - -9.2
     - -9.2
     - -7.2 (ideal clock)
     -
     -
     - 6,901
   * - 05
     - fe6718d+, 66870d5310dc5be4
     - encoder
     - clock tree
     - 19.9
     - 0
     - 12.1
     -
     -
     - 7,174
   * - 05
     - fe6718d+, 66870d5310dc5be4
     - encoder
     - global route
     - 40.0
     - 0
     - 14.1
     - 125 (free)
     -
     -
   * - 05
     - fe6718d+, 66870d5310dc5be4
     - encoder
     - GDS
     - 44.2
     - 0
     - 11.8
     -
     - 0
     - 7,268
   * - 05
     - fe6718d+, f9078dd03c5883f8
     - slice
     - placement
     - -52.5
     - -1,727.4
     - -10.7 (ideal clock)
     -
     -
     - 5,819
   * - 05
     - fe6718d+, f9078dd03c5883f8
     - slice
     - clock tree
     - 19.9
     - 0
     - 8.8
     -
     -
     - 6,027
   * - 05
     - fe6718d+, f9078dd03c5883f8
     - slice
     - global route
     - -5.6
     - -11.1
     - 0 failing
     - 5,378 (free)
     -
     -
   * - 05
     - fe6718d+, f9078dd03c5883f8
     - slice
     - GDS
     - 6.4
     - 0
     - 7.8
     -
     - 0
     - 6,121
   * - 06
     - fe6718d+, RTL of 13:30
     - top
     - placement
     - -476.9
     - -33,988.9
     - -4.0
     -
     -
     - 15,104
   * - 07
     - fe6718d+, RTL copy 3ab032d0707c
     - top
     - clock tree
     - 37.6
     - 0
     - 15.0
     -
     -
     - 16,698
   * - 08a
     - fe6718d+, RTL copy 3ab032d0707c
     - top
     - global route, no pin access (4,153 pins)
     -
     -
     -
     -
     -
     -
   * - 08b
     - fe6718d+, RTL copy 3ab032d0707c
     - top
     - global route, no pin access (64 pins)
     -
     -
     -
     -
     -
     -
   * - 08c
     - fe6718d+, RTL copy 3ab032d0707c
     - top
     - global route, stopped (overflow not converging)
     -
     -
     -
     - about 1.7 million
     -
     -
   * - 09
     - a63c457
     - slice
     - sign-off
     - 12.0
     - 0
     - 7.5
     -
     - 0
     - 6,121
   * - 10
     - bbcba24
     - all, RTL
     - bench
     -
     -
     -
     -
     -
     -
   * - 11
     - 3d810aa
     - encoder
     - sign-off
     - 50.0
     - 0
     - 11.1
     -
     - 0
     - 7,268
   * - 12
     - ee6de08
     - all
     - placement (CI)
     - -352.8 (top)
     -
     - -10.7 (slice)
     -
     -
     -
   * - 13
     - 7741b58
     - top
     - placement
     - +9.6 functional, -239.6 scan
     - -3,350
     - -12.3
     -
     -
     - 13,076
   * - 14
     - a3397cf
     - all, RTL
     - bench
     -
     -
     -
     -
     -
     -
   * - 15
     - 7741b58, dd7b5b5
     - top
     - GDS
     - -45.3
     -
     - -4.0
     - 2,971 (none short)
     - 0
     -
   * - 16
     - 7741b58, flow before 0670927
     - slice
     - sign-off
     - 20.9
     - 0
     - 9.8
     -
     - 0
     - 6,203
   * - 16
     - 7741b58, flow before 0670927
     - encoder
     - sign-off
     - 60.8
     - 0
     - 5.8
     -
     - 0
     - 7,285
   * - 17
     - 7741b58+
     - all, RTL
     - coverage, mutants
     -
     -
     -
     -
     -
     -
   * - 18
     - 0670927
     - all; top sign-off
     - GDS (CI), sign-off of the top
     - top +34.1 routed
     -
     - top -1.8 routed, -3.0 sign-off
     -
     - 5 rules (deck), 124 (routing)
     -
   * - 19
     - 9195988
     - all
     - GDS (CI)
     - top +7.9, flat +12.4
     -
     - top +10.0, flat +6.8
     -
     -
     -
   * - 20
     - 8875da3
     - all
     - GDS (CI)
     - top +32.5, flat +22.9
     -
     - top +11.3, flat +6.8
     -
     -
     - 15,133 (top)
   * - 21
     - c7e8115
     - all
     - GDS (CI)
     - top +29.7, flat +22.9
     -
     - top +7.4, flat +6.8
     -
     - see record
     - 14,936 (top)
   * - 22
     - ae5175d
     - all
     - GDS (CI)
     - slice +4.4, top +61.0, flat +21.3
     -
     - slice +8.5, top +4.4, flat +3.8
     -
     - see record
     - 14,748 (top)
   * - 23
     - 80979d0+
     - all
     - GDS (own builds); the top on the final partition views to global route
     - slice +19.1, encoder +92.7, top +20.4, flat +19.6
     -
     - slice +10.6, encoder +13.7, top +12.2, flat +9.6
     -
     - see record
     - 13,639 (top)
   * - 24
     - 0ccd8bd
     - all
     - GDS (CI); whole sign-off of both partitions
     - slice +19.1, encoder +55.8, top +63.6, flat +19.7
     -
     - slice +10.6, encoder +14.1, top +10.6, flat +8.6
     -
     - router: top 12
     - 13,705 (top)
   * - 25
     - fe6cb27
     - all
     - GDS (CI); whole sign-off of both partitions and the top
     - slice +12.2, encoder +68.9, top +17.1, flat +12.3
     -
     - slice +9.2, encoder +13.7, top +8.9, flat +6.5
     -
     - router: 0 at every level; deck: top 1
     - 14,037 (top)
   * - 26
     - 50747e6
     - top
     - GDS; whole sign-off of the top
     - top +25.9, flat +12.3
     -
     - top +11.8, flat +9.6
     -
     - router: 0 at every level; deck: top 0
     - 14,137 (top)
   * - 27
     - 5eda2af
     - all
     - GDS from a clean checkout; release runs of every level
     - slice +12.2, encoder +68.9, top +19.8, flat +12.3
     -
     - slice +9.2, encoder +13.7, top +5.1, flat +6.5
     -
     - router: 0 at every level; deck: top 1 (M3.S.6)
     - 13,591 (top)
   * - 28
     - 55635d9
     - top
     - GDS; whole top sign-off with ``--record``
     - top +46.2, flat +12.3
     -
     - top +8.7, flat +8.4
     -
     - router: 0; deck: top 0
     - 13,644 (top)
   * - 30
     - 93d735a
     - all
     - GDS; whole sign-off of the slice and the top with ``--record``
     - slice +7.5, top +35.4, flat +20.2
     -
     - slice +8.3, top +9.0, flat +6.1
     -
     - router: 0 at every level
     - 13,672.5 (top, the flow's standard-cell figure)
   * - 31
     - ee474a2
     - all
     - GDS; whole sign-off of every level with ``--record``
     - slice -6.4 (flow; sign-off +2.4), encoder +68.9, top +41.4 (sign-off +55.5), flat +20.2
     -
     - slice +8.3, encoder +13.7, top +9.7, flat +7.3
     -
     - router: 0 at every level
     - 14,069 (top, the flow's standard-cell figure)
   * - 32
     - 958c149
     - top
     - GDS; whole sign-off of the top with ``--record``
     - top +20.9 (flow)
     -
     - top +9.0 (flow)
     -
     - router: 0
     - 14,446.6 (top, the flow's standard-cell figure)
   * - 32
     - 2da07bd
     - top
     - GDS; the project's checks, no sign-off run
     - top +49.8 (placed -50.2, listed), flat +20.2
     -
     - top +8.1, flat +2.9 at FF
     -
     - router: 0
     - 14,353.6 (top, the flow's standard-cell figure)
