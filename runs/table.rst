====
Runs
====

Each run is ``make flow`` (``NUM_CORES=4`` and ``BUILD_DIR=build/timing/RUN`` for the placement
runs), which ends after detailed placement. Timing is the slow corner with ideal clocks, from ``3_place_timing.rpt`` of the run.
Overflow is the final overflow of global placement for the placement runs. Cell area counts
standard cells and taps, and utilisation counts cells, taps and macros over the core. The
placement record in this folder gives the cause and fix of each placement step.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit or change
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC count
     - Cell area (um2)
     - Utilisation
   * - base
     - commit ``63fc083``
     - detailed placement
     - -43.84
     - -1,291.11
     - -6.82
     - 0.0987
     - not run
     - 15,783
     - 65.6%
   * - r1
     - registers fixed in bit slices before placement, setup repair on the global placement
     - detailed placement
     - -75.40
     - -2,126.91
     - -9.65
     - 0.0990
     - not run
     - 15,748
     - 65.5%
   * - r2
     - setup repair after legalisation, DFT capture bands over the whole channel
     - detailed placement
     - +17.96
     - 0
     - -8.91
     - 0.0993
     - not run
     - 15,353
     - 64.7%
   * - r3
     - RTL: converter turns in pairs and quadrant with rounding in one sum, ZC job constants
       loaded at the head, UCI read address without the issue
     - detailed placement
     - +14.34
     - 0
     - -6.61
     - 0.0986
     - not run
     - 15,309
     - 64.4%
   * - r4
     - r3 with the slice script tidied (same plan), on a netlist with clock gates inferred by
       synthesis
     - detailed placement
     - +21.67
     - 0
     - -5.07
     - 0.0992
     - not run
     - 14,060
     - 64.6%
   * - r5
     - r4 with the flow's barred cells set before the repair
     - detailed placement
     - +20.86
     - 0
     - -9.16
     - 0.0992
     - not run
     - 14,533
     - 65.6%
   * - r6
     - r5 with the slice report written by the flow after placement
     - detailed placement
     - +20.86
     - 0
     - -9.16
     - 0.0992
     - not run
     - 14,533
     - 65.6%
   * - ci-7f05c90
     - commit ``7f05c90`` in a clean clone by ``.ci/run``: inferred clock gates, core sized for
       the scan flops and the repair
     - detailed placement
     - +15.17
     - 0
     - -4.27
     - 0.0995
     - not run
     - 14,324
     - 61.5%
   * - b1
     - back end on ``28f3cfe``: first tree, stock global-route reserve
     - routing and fill
     - not extracted
     - not extracted
     - not extracted
     - 125 edges
     - 0
     - not kept
     - not kept
   * - b2
     - b1 with 10% reserve on M5 to M7
     - GDS
     - +15.0
     - 0
     - +9.4
     - 8 edges
     - 0
     - not kept
     - not kept
   * - b5
     - back end on ``77cfacf``: SRAM clocks on timed chains, port buffers
     - GDS
     - +11.15
     - 0
     - +8.87
     - 25 edges
     - 0
     - not kept
     - not kept
   * - b9
     - back end on ``01d7aa2``: ``scan_en`` tree repaired, tree built for 45 ps of clock slew, ECO
       on what misses
     - GDS
     - +13.87
     - 0
     - +8.44
     - 46 edges
     - 0
     - 15,451
     - 63.4%
   * - b10
     - back end on ``5fc84c8``
     - GDS
     - +13.77
     - 0
     - +7.02
     - 36 edges
     - 0
     - 15,388
     - 63.2%
   * - b11
     - b10 with the DFT corner's density capped, the capture bands clear of the write rows,
       the west pins spread, the read capture and FIFO registers placed, and a full reroute
     - GDS
     - +12.64
     - 0
     - +8.99
     - 1 edge
     - 0
     - 15,362
     - 63.2%
   * - b12
     - RTL ``cc4bdbb``: the queues' input data registers load only with a valid beat; six
       clock-path slew misses left
     - GDS
     - +9.96
     - 0
     - +10.04
     - 3 edges
     - 0
     - not kept
     - not kept
   * - b13
     - ``4075918`` in a clean clone (sign-off run s4): b12 with the SRAM clock taps judged by
       their own slew
     - GDS, sign-off
     - +8.62 (sign-off +15.45)
     - 0
     - +9.90 (sign-off +9.56)
     - 1 edge
     - 0
     - 15,352
     - 63.3%
   * - b14
     - run ea: b13 with ``-may_skew 150`` on the tree
     - clock tree
     - +0.38 (placement wires)
     - 0
     - +9.98
     - not routed
     - not routed
     - not kept
     - not kept
   * - b15
     - run eb: b13 with the ungated clock pins behind a chain of eight buffers
     - clock tree
     - -42.48 (placement wires)
     - not kept
     - not kept
     - not routed
     - not routed
     - not kept
     - not kept
   * - b16
     - run ee: b13 with the wider search of SRAM clock taps
     - GDS
     - +12.98
     - 0
     - +9.68
     - 1 edge
     - 0
     - 15,326
     - 63.2%
   * - b17
     - run ec: b16 with up to 64 registers behind an inferred gate
     - GDS
     - +13.42
     - 0
     - +9.12
     - 1 edge
     - 0
     - 15,098
     - 63.5%
   * - b18
     - run ed: b17 with ``-max_skew 35`` on the tree
     - GDS
     - +7.19
     - 0
     - +7.05
     - 1 edge
     - 0
     - 15,102
     - 63.5%
   * - b19
     - run f1, commit ``aa0d293`` in a clean clone: b17 with input ports buffered at the pin
     - GDS
     - +11.93
     - 0
     - +6.35
     - 1 edge
     - 0
     - 15,095
     - 63.5%
   * - b20
     - ``a684d24`` in a clean clone (sign-off run s6): b19 with the views
     - GDS, views, sign-off
     - sign-off +18.23
     - 0
     - sign-off +6.73
     - 1 edge
     - 0
     - 15,095
     - 63.5%
   * - b21
     - ``7690b8a`` in a clean clone (sign-off run s7 and the release run), release 1.0
     - GDS, views, sign-off, release
     - sign-off +18.23
     - 0
     - sign-off +6.73
     - 1 edge
     - 0
     - 15,095
     - 63.5%
   * - b22
     - run o1, commit ``6a4cb50``: b21 with the scan chains ordered by clock branch after the
       tree; 1,815 hold buffers against 5,805
     - GDS, sign-off timing
     - +12.35 (sign-off +15.74)
     - 0
     - +9.86 (sign-off +9.71)
     - 1 edge
     - 0
     - 14,756
     - 62.8%
   * - place-4aded99
     - ``make place`` on ``4aded99``: release 1.1 RTL freeze (``a11dc85``) with the DFT slices
       drawn for two lanes
     - detailed placement
     - -7.45
     - -7.45
     - -9.11
     - 0.0986
     - not run
     - 14,091
     - 61.6%
   * - b23
     - run r1, commit ``4aded99``: first layout of release 1.1; ``rst_n`` bound missed, clock
       report failed (three SRAM chains on the clock port's net)
     - GDS
     - -15.55
     - -15.55
     - +9.13
     - 7 edges
     - 0
     - 15,197
     - 63.8%
   * - b24
     - run r2, commit ``b9f2a21``: r1 with the scan chains ordered by clock branch after the
       tree
     - GDS
     - -21.03
     - not kept
     - not kept
     - 8 edges
     - 0
     - 14,847
     - 63.1%
   * - b25
     - run r3, commit ``d4ef033``: r2 with no SRAM clock chain on the clock port's net; clock
       report passes; 1,976 hold buffers
     - GDS
     - +3.72
     - 0
     - +9.48
     - 7 edges
     - 0
     - 14,764
     - 62.9%
   * - b26
     - commit ``26ad9a1``: b25 with the scan chain tail taken from the port backwards; the
       routed netlist equals the synthesized one and the RTL again; 2,021 hold buffers; the same
       layout as sign-off run s9
     - GDS
     - +4.50
     - 0
     - +10.14
     - 9 edges
     - 0
     - 14,784
     - 63.0%
   * - e1
     - commit ``0355794``, first patch extraction, every new flop on one clock leaf
     - GDS (ECO)
     - -630.22
     - not recorded
     - -47.41
     - not recorded
     - 0
     - not recorded
     - not recorded
   * - e2
     - e1 with each new flop on the nearest clock leaf of its branch
     - GDS (ECO)
     - -36.88
     - not recorded
     - +10.20
     - not recorded
     - 0
     - not recorded
     - not recorded
   * - e3
     - commit ``ccfef5c``, registered drop flags, repair step on the extracted routed patch
     - GDS (ECO)
     - +2.68
     - not recorded
     - +10.20
     - not recorded
     - 0
     - not recorded
     - not recorded
   * - e4
     - e3 with scan enables spread and one new flop a clock leaf
     - GDS (ECO)
     - -25.52
     - not recorded
     - +5.70
     - not recorded
     - 0
     - not recorded
     - not recorded
   * - e5
     - e4 with two new flops a leaf on the leaves of the flop's unit
     - GDS (ECO)
     - -85.34
     - not recorded
     - +7.66
     - not recorded
     - 0
     - not recorded
     - not recorded
   * - e6
     - e4 with two a leaf, one on a leaf that feeds a clock gate
     - GDS (ECO)
     - +2.44
     - not recorded
     - +4.75
     - not recorded
     - 0
     - not recorded
     - not recorded
   * - e7
     - commit ``2dd04b2``, two a leaf, heaviest tenth of the leaves left out
     - GDS (ECO)
     - +3.42
     - not recorded
     - +10.20
     - 2 edges
     - 0
     - 14,679
     - 63.1%
   * - e8
     - commit ``7ae54a5`` (patch with the gated ``uci_store``), new clock leaves at the flops,
       lone flops included; clock slew 68.3 ps
     - GDS (ECO)
     - +0.73
     - not recorded
     - +8.35
     - not recorded
     - 0
     - not recorded
     - not recorded
   * - e9
     - e8 with lone flops on release 1.1 leaves; clock report passes, insertion up to 425.0 ps
     - GDS (ECO)
     - +3.41
     - not recorded
     - +8.31
     - not recorded
     - 0
     - not recorded
     - not recorded
   * - e10
     - commit ``e4be8e7``, new leaves beside their parent's driver; insertion 345.7 to 419.8 ps;
       the layout of sign-off run s14
     - GDS (ECO)
     - +1.95
     - not recorded
     - +10.20
     - not recorded
     - 0
     - 14,668
     - 63.1%
   * - l4-p1
     - four lanes, stand-in netlist (sequencer assertion removed), DFT lanes in two strips of two
     - detailed placement
     - -66.44
     - -25,680.91
     - -5.39
     - 0.0985
     - not run
     - not recorded
     - 62% (placer)
   * - l4-p2
     - l4-p1 with the four DFT lanes abreast in one strip
     - detailed placement
     - +4.83
     - 0
     - -5.83
     - 0.0999
     - not run
     - not recorded
     - 62% (placer)
   * - l4-p3
     - l4-p2 with the lane bands stretched by 1.56; not kept
     - detailed placement
     - -1.64
     - -1.81
     - -5.15
     - 0.0993
     - not run
     - not recorded
     - 62% (placer)
   * - l4-p4
     - l4-p2 with the scripts of commit ``ab49a2a``
     - detailed placement
     - +4.83
     - 0
     - -5.83
     - 0.0999
     - not run
     - 18,873
     - 61.6%
   * - l4-p5
     - four-lane RTL of the main line, DFT operand channel sized from the netlist
     - detailed placement
     - -24.02
     - -844.29
     - -8.24
     - 0.0998
     - not run
     - 18,937
     - 61.6%
   * - l4-b1
     - ``6c7ed46``: the placement of l4-p5 through the tree and global route
     - global route
     - -7.35 (``rst_n``; -32.31 after the tree)
     - -7.35
     - +10.02 (after the tree)
     - 66 edges
     - not run
     - not measured
     - not measured
   * - l4-b2
     - ``9bf5723``: second placed repair, +28.35 ps placed
     - clock tree
     - -48.84
     - -9,831.28
     - +9.96
     - not run
     - not run
     - not measured
     - not measured
   * - l4-b3
     - ``0ef8413``: reset flops under their pins, second repair after the tree; SLVT 31.4%
     - GDS, views, checks
     - +12.10
     - 0
     - +6.65
     - 62 edges
     - 0
     - 19,709.5
     - 62.9%
   * - l4-b4
     - ``c475258``: no new SLVT cell from global route on; SLVT 20.6%; sign-off electrical fails
       on the unbuffered reset pins
     - GDS, views, checks
     - +9.15 (sign-off +13.07)
     - 0
     - +6.24 (sign-off +7.50)
     - 77 edges
     - 0
     - 19,784.6
     - 63.1%
   * - l4-b5
     - ``d329f01``: an SLVT buffer beside each reset synchroniser under its pin; SLVT 16.8%;
       sign-off slack and electrical pass
     - GDS, views, checks
     - +2.13 (sign-off +8.54)
     - 0
     - +10.07 (sign-off +9.90)
     - 63 edges
     - 0
     - 19,852.8
     - 63.2%
   * - l4-b6
     - ``2ff57fb``: the main line after the last mapper change; SLVT 26.4%
     - GDS
     - -6.01
     - -18.34
     - +6.19
     - 67 edges
     - 0
     - 19,605.1
     - 63.1%
   * - l4-b7
     - ``9eaa793``: the ECO puts capture flops that miss setup one clock buffer later, on
       l4-b6's routed database; SLVT 26.4%; clock report passes
     - GDS, clock report
     - +0.26
     - 0
     - +6.19
     - 67 edges
     - 0
     - 19,606.9
     - 63.1%
   * - s15
     - ``make signoff`` in a clean clone of ``246f5e8`` (RTL freeze ``4f13710``), the layout of
       l4-b7 rebuilt byte for byte; SIGNOFF PASS, every project check passes
     - GDS, sign-off
     - +5.5 (sign-off)
     - 0
     - +6.8 (sign-off)
     - 67 edges
     - 0
     - 19,607
     - 63.1%
   * - l4-c6
     - closure trial: a trunk buffer and subtree for each DFT lane, rebuilt to 6 ps; scan order by
       location
     - GDS
     - +0.55
     - 0
     - +7.55
     - 45 edges
     - 0
     - not read
     - not read
   * - l4-c9
     - closure trial: l4-c6 with the DFT operand words interleaved across the channel; SLVT 22.7%
     - GDS
     - +0.37
     - 0
     - +9.94
     - 37 edges
     - 0
     - not read
     - not read
   * - l4-c11
     - closure trial: l4-c9 with the via stacks on the tracks and the operand and output bank
       registers staggered by bit
     - GDS
     - +2.92
     - 0
     - +8.40
     - 4 edges
     - 0
     - not read
     - not read
   * - l4-c17
     - ``af113a8``: the main line with the flow of l4-c11; SLVT 26.0%; every project check passes;
       sign-off slack +12.6 ps setup and +5.6 ps hold
     - GDS, clock report, checks, sign-off slack, electrical and IR
     - +2.92 (sign-off +12.6)
     - 0
     - +8.40 (sign-off +5.6)
     - 4 edges
     - 0
     - not read
     - 61.8% placed
   * - l4-c19
     - ``8787ac8``: l4-c17 with hold repaired to 12 ps and the leakage step in the ECO stage; SLVT
       16.1%; idle 14.2% from defined states; every project check passes
     - GDS, clock report, checks
     - +2.84
     - 0
     - +14.06
     - 4 edges
     - 0
     - 19,907.3
     - 63.2%
   * - s18
     - ``make signoff SIGNOFF_RELEASE=1`` in a clean clone of ``b528a2a``, the layout of l4-c19
       rebuilt byte for byte (s16); SIGNOFF PASS under the release bars
     - GDS, release sign-off
     - +0.38 (sign-off)
     - 0
     - +12.6 (sign-off)
     - 4 edges
     - 0
     - 19,907.3
     - 63.2%
   * - l4-c20
     - l4-c19's routed layout through the ECO stage again, the leakage step keeping 15 ps on every
       path that it slows and the repair aiming at 10 ps; SLVT 18.5%; idle 14.8% from defined states
     - GDS
     - +8.72 (final report +6.76 at ``scan_out[12]``; sign-off +13.85, s19)
     - 0
     - +14.01 (sign-off +12.63, s19)
     - 4 edges
     - 0
     - not read
     - not read
   * - s19
     - ``make final views`` at ``0c21f2d`` in a clean clone, the final DEF and netlist of l4-c20
       byte for byte, then the sign-off command's record run at ``f047b79``
     - GDS, views, sign-off record run
     - +13.85 (sign-off)
     - 0
     - +12.63 (sign-off)
     - 4 edges
     - 0
     - 19,697.6
     - not read
   * - s20
     - ``make signoff SIGNOFF_RELEASE=1`` in s19's clone at ``e387927``, no stage rebuilt; SIGNOFF
       PASS under the release bars, the clock report and every project check pass
     - release sign-off, clock report, checks
     - +13.85 (sign-off, s19)
     - 0
     - +12.63 (sign-off, s19)
     - 4 edges
     - 0
     - 19,697.6 (s19)
     - not read
   * - l4-c22
     - the whole flow from the floorplan with no rail via stacks at the channel's middle strap pair
       over the DFT buffers' rows, and 4,836 long or SRAM-driven nets kept to M4 to M7; SLVT
       16.39%; the ECO stage read the constraints before the parasitics, and the layout gate fails
     - GDS, clock report, sign-off slack, IR
     - +0.63 (final report -14.48 at ``scan_out[8]``; sign-off +11.04)
     - not read
     - +14.20
     - 0 edges
     - 0
     - not read
     - not read
   * - l4-c23
     - l4-c22's routed layout through the ECO stage again, with the constraints read after its first
       extraction; three repair rounds; SLVT 16.4%; ``rst_n`` +9.20 in the final report; the layout
       gate passes
     - GDS, layout gate
     - +8.46 (sign-off +5.72, s22)
     - 0
     - +14.20 (sign-off +13.87, s22)
     - 0 edges
     - 0
     - not read
     - not read
   * - s21
     - ``make final views`` in a clean clone, at ``4024251`` from synthesis (l4-c22 byte for byte)
       and at ``54d977e`` from the ECO stage (l4-c23 byte for byte)
     - GDS, views
     - not read
     - not read
     - not read
     - 0 edges
     - 0
     - not read
     - not read
   * - s22
     - the sign-off command's record run at ``54d977e`` on the flow's own build of l4-c23
     - sign-off record run
     - +5.72 (sign-off)
     - 0
     - +13.87 (sign-off)
     - 0 edges
     - 0
     - 19,678.7
     - not read
   * - s23
     - ``make signoff SIGNOFF_RELEASE=1`` in s21's clone at ``4e0953f``, no stage rebuilt; SIGNOFF
       PASS under the release bars, the clock report and every project check pass
     - release sign-off, clock report, checks
     - +5.72 (sign-off, s22)
     - 0
     - +13.87 (sign-off, s22)
     - 0 edges
     - 0
     - 19,678.7 (s22)
     - not read
   * - l4-c24
     - ``60aaf4f`` (CI run ci26): the mended netlist of release 2.3 with the core that it sizes,
       301.59 x 188.73 um; the ECO's rounds stop at ``rst_n``; the layout gate fails
     - GDS, layout gate
     - -1.22
     - not read
     - +14.32
     - 2 edges
     - 0
     - 18,831.1 placed
     - 61.8% placed
   * - l4-c25
     - ``41e5bf1``: l4-c24 with release 2.2's core; stopped in the ECO's leakage step, its rounds at
       ``rst_n``
     - ECO stage
     - -7.04 (ECO rounds)
     - not read
     - not read
     - 1 edge
     - 0
     - not read
     - not read
   * - l4-c26
     - ``8ca8dfb``: l4-c25's routed layout through the ECO stage with its reset step; SLVT 17.56%;
       118 pins moved; the layout gate passes
     - GDS, views, layout gate
     - +4.96
     - 0
     - +14.10
     - 1 edge
     - 0
     - not read
     - not read
   * - l4-c27
     - ``42d8ccf`` and ``3a933de``: l4-c25 with release 2.2's pins held; SLVT 17.4%; idle 14.7%; the
       layout gate, the clock report and every project check pass
     - GDS, views, layout gate, clock report, checks
     - +4.68
     - 0
     - +14.15
     - 0 edges
     - 0
     - 18,813.7
     - 61.7%
   * - l4-c28
     - ``9db8562``: l4-c27's ECO database with ``rst_n``'s port buffer put back by the reset buffer
       stage; ``rst_n`` +23.93; the layout gate passes
     - GDS, views, layout gate
     - +4.68
     - 0
     - +14.15
     - 0 edges
     - 0
     - not read
     - not read
   * - s24
     - the sign-off command's record run at ``3a933de`` on l4-c27, in the clone that built it, beside
       CI run ci27
     - sign-off record run
     - +9.12 (sign-off)
     - 0
     - +13.29 (sign-off)
     - 0 edges
     - 0
     - 19,626.9
     - not read
   * - s25
     - ``make signoff SIGNOFF_RELEASE=1`` at ``c6a82cb`` on l4-c27; the electrical check failed
       (``rst_n`` meets its flop with no buffer), and the run was stopped at 31 minutes
     - release sign-off, stopped
     - +9.12 (sign-off, s24)
     - 0
     - +13.29 (sign-off, s24)
     - 0 edges
     - 0
     - 19,626.9 (s24)
     - not read
   * - s26
     - ``make signoff SIGNOFF_RELEASE=1`` at ``aa87cbb`` on l4-c28, no stage rebuilt; SIGNOFF PASS
       under the release bars, the clock report and every project check pass
     - release sign-off, clock report, checks
     - +9.12 (sign-off)
     - 0
     - +13.29 (sign-off)
     - 0 edges
     - 0
     - 19,626.9
     - not read
   * - l2-b1
     - ``6d343d0``: the two-lane configuration with the four-lane block's scripts; SLVT 16.5%;
       sign-off slack and electrical pass, the outline goal fails (die 51,115.7 um2)
     - GDS, clock report, checks, sign-off slack and electrical
     - +0.62 (sign-off +8.9)
     - 0
     - +10.14 (sign-off +9.8)
     - 9 edges
     - 0
     - 14,838.0
     - 63.0%
   * - l2-b2
     - ``dfed225``: l2-b1 with a trunk buffer and subtree for each DFT lane, the scan order by
       location and the ECO stage's SLVT bound; SLVT 17.7%; sign-off slack and electrical pass
     - GDS, clock report, checks, sign-off slack and electrical
     - +7.14 (sign-off +14.8)
     - 0
     - +10.05 (sign-off +9.7)
     - 10 edges
     - 0
     - 14,769.5
     - 62.9%
   * - l2-b3
     - ``af113a8``: l2-b2 with the power grid's via stacks on the M3 and M4 tracks and the DFT
       operand and output bank registers staggered by bit; SLVT 15.1%; sign-off slack and
       electrical pass
     - GDS, clock report, checks, sign-off slack and electrical
     - +5.45 (sign-off +12.5)
     - 0
     - +9.92 (sign-off +9.7)
     - 9 edges
     - 0
     - 14,980.0
     - 63.3%

The rows e1 to e10 are ``make eco-layout``, the ECO of release 1.2 on the release 1.1 database of
b26, at four threads; their timing is the final report's, and the cell area and utilisation of e7
and e10 are those of sign-off runs s11 and s14. The ECO record of release 1.2 gives the patch, the cells
added and removed and the nets rerouted of each, and the cause and fix of each step.

The row place-4aded99 is ``make place``, with its timing and overflow from the placement log and its
cell area from ``make utilisation``. The back end's rows (b1 to b26) are ``make final``, at ``NUM_CORES=8`` except b22 at 4, b1 to b9 in ``build/backend/flow``. Their
timing is that of the routed layout, extracted, at both corners with propagated clocks: the
sign-off command's for b2, the ECO report's for b5 and b9, and the final report's (``6_final_timing.rpt``) for b10 to b19 and b22 to b26 (b14 and b15 stopped after the tree, and give the tree's report with placement wires). Overflow counts the gcell edges over
the adjusted capacity after the last global route, and the DRC count is the router's. Cell area
and utilisation of b9, b10, b11, b13, b16 to b19 and b22 come from ``scripts/utilisation.py`` on the final DEF, and those of
b23 to b26 from the cell type report at the end of the final log. The clock tree, routing and hold
buffer records, and the record of the first layouts of release 1.1, give the cause and fix of each
step.

The rows l4-p1 to l4-p5 are ``make place CONFIG=ulrs_l4 NUM_CORES=6`` of the four-lane block, with
timing and hold from ``3_place_timing.rpt`` and the final overflow of global placement. Cell area
(cells and taps) and utilisation of l4-p4 and l4-p5 come from ``make utilisation``, and the others
give the placer's design area. The four-lane placement record gives the cause and fix of each.

The rows l4-b1 to l4-b5 are ``make place cts route eco final CONFIG=ulrs_l4 NUM_CORES=6`` of the
four-lane block on the placement of l4-p5's netlist. l4-b6 and l4-b7 are at ``NUM_CORES=8``, and l4-b7 ran
``make eco final`` alone on l4-b6's database through detailed route. Timing of l4-b1 and l4-b2 is that of the
stage where they stopped (``4_cts_timing.rpt`` and ``5_global_route.rpt``), and that of l4-b3 to
l4-b5 the final report's, extracted, at both corners, with the sign-off command's slack check where
it ran. Overflow counts the gcell edges over the
adjusted capacity after the last global route, the DRC count is the router's, and cell area and
utilisation come from ``scripts/utilisation.py`` on the final DEF. The four-lane back-end record
gives the cause and fix of each.

The row s15 is the sign-off run of the four-lane block; its timing is the sign-off command's
(sign-off record, Release 2.0, four lanes).

The rows l4-c6 to l4-c19 are runs of the four-lane closure, ``make final`` at ``NUM_CORES=8``,
l4-c6 to l4-c11 in build folders of their own and l4-c17 and l4-c19 on the main line. Their timing is
the ECO report's start and last rows, on the extracted layout at both corners, with the sign-off
command's slack check where it ran; overflow counts the gcell edges over the adjusted capacity after
the last global route. Cell area (cells and taps) and utilisation of l4-c19 come from ``scripts/utilisation.py`` on the final DEF. The four-lane closure record gives the cause
and fix of each, and of the trials that were not kept.

The rows l4-c20 to l4-c23 are runs of the four-lane closure on eight cores, each from the stage
that it changed. l4-c20 ran the ECO stage again on l4-c19's routed layout, l4-c22 ran the whole
flow from the floorplan, and l4-c23 ran the ECO stage again on l4-c22's routed layout. Their
timing is the ECO report's last row, with the final report's worst setup where it differs and the
sign-off command's slack check in brackets, together with the sign-off run that read it where
there is one. Overflow counts the gcell edges over the adjusted capacity after the last global
route, which l4-c20 and l4-c23 kept from the layouts that they started on, and the DRC count is the
router's. Their cell area and utilisation were not read. The four-lane closure record gives the
cause and fix of each (Setup margin after the leakage step, and Global route overflow, Third
round). It also gives the figures of l4-c21 and of the global-route trials l4-g1 to l4-g14, which
have no row because none of them is a layout that was kept (l4-g14 repeats l4-c23's ECO stage
round for round).

The rows s19 to s23 are the sign-off runs of releases 2.1 and 2.2 (sign-off record, Release 2.1,
four lanes and Release 2.2, four lanes). s19 and s21 rebuilt the layouts of l4-c20, l4-c22 and
l4-c23 byte for byte in clean clones with the locked limits beside them. s19 and s22 are the
sign-off command's record runs, which renewed the four-lane figures, s22 on the flow's own build of
l4-c23. s20 and s23 are the release runs, which rebuilt no stage and compared their figures with
the record, so their rows repeat the timing and cell area of the record run and name it. Overflow
and the router's count are those of the layouts that they built or signed off (four-lane closure
record, Sign-off), and the sign-off command's own DRC, which passed in s20 and s23 on its sample of
windows, is not in the DRC column. Cell area here is the sign-off command's figure, which is not
the count of ``scripts/utilisation.py``. On l4-c19's layout the command gave 19,697.7 um2 (s17),
where the l4-c19 row reads 19,907.3 um2, so the two are not compared across rows. Utilisation was
not read in these runs.

The rows l4-c24 to l4-c27 are the layouts of release 2.3's netlist, ``make final views`` at
``NUM_CORES=8`` in one clean clone from the stage that each commit changed, except l4-c24, whose
whole flow is that of CI run ci26. Their timing is the final report's, or the ECO report's last
row where there is no final report, and overflow counts the gcell edges over capacity after the
full global route. Cell area (cells and taps) and utilisation of l4-c27 come from
``scripts/utilisation.py`` on the final DEF, and those of l4-c24 on its placed DEF. The record of
the release 2.3 layout gives the cause and fix of each.

The rows s24 to s26 are the sign-off runs of release 2.3 (sign-off record, Release 2.3, four
lanes), in the clone that built l4-c24 to l4-c28. s24 is the record run on l4-c27, and s25 and s26
are release runs, which rebuilt no stage and compared their figures with that record. l4-c28 is
``make final views`` from the new reset buffer stage on, and its timing is the final report's.

The rows l2-b1 to l2-b3 are ``make final CONFIG=ulrs NUM_CORES=4`` of the two-lane configuration on
the main line, l2-b1 in a clean build folder and the others rebuilt in the same folder. Their
timing is the final report's, extracted, at both corners, with the sign-off command's slack check,
and their cell area (cells and taps) and utilisation come from ``scripts/utilisation.py`` on the
final DEF. The record of the two-lane layout on the main line gives their figures by stage and what
was not checked.
