===================
Release 2.3 layout
===================

Release 2.3 mends the register decode of the base-sequence window. ``rtl/cfg_regs.sv`` decoded the
window on address bits 15:11, 2 KB, while the word index takes bits 9:3, so bit 10 was ignored: a
read of 0x1400 + 8a returned ``BSP_LO[a]``, and a write to 0x1404 + 8a wrote ``{wdata, staging}``
into base-sequence word ``a``. The window is now decoded on bits 15:10 (commit ``9a0bd20``). The
other decodes of the register map cover exactly their registers.

The configuration unit bench gained the test ``window``, which reads every word from 0x1400 to
0x17FF, writes each, reads it again, and then reads the whole RAM and the staging register back
through ``BSP_LO[5]`` after a write to ``BSP_HI[5]``. Its own register model had the same 2 KB
window and now decodes 1 KB.

.. list-table::
   :header-rows: 1

   * - Bench
     - Before the mend
     - After it
   * - ``tests/unit/run.sh cfg``, test ``window``, seeds 1 and 2
     - fail, 769 errors each (first: ``read of 1400 gave 244113f3, expected 00000000``)
     - pass
   * - The other cfg tests (registers, compute and configuration reset sweeps)
     - pass
     - pass
   * - Sign-off bench on the RTL (``--only lock,design,bench``)
     - not run
     - 16 of 16 items, 819, 18 and 836 cycles

The netlist is new, so the layout is too. Every run below is ``make final views`` at
``NUM_CORES=8`` in one clean clone, from the stage that its commit changed.

Layouts
=======

l4-c24, the sized core
----------------------

The floorplan script sized the core of the new netlist at 301.59 by 188.73 um, 0.216 um narrower
than release 2.2's, which would have moved the east pins and changed the abstract. The clean clone
stopped this layout in its ECO stage once the core was held (below), and CI run ci26 at
``60aaf4f`` built it to the end: the first global route ended with no edge over capacity and the
full route after the repairs with 2, the router went from 21,296 violations on its first pass to
none, and the ECO stage ended at -1.22 ps::

   round      setup_ps    hold_ps   slew    cap slvt_pct
   start         -4.92       7.94      0      0  22.86
   round 1       -1.22      14.32      0      0  22.79
   round 2       -1.22      14.32      0      0  22.79
   leakage       -1.22      14.32      0      0  17.30

The worst path is ``rst_n`` to ``u_reset_sync.sync_stage1``: the port delay counts from the mean
clock arrival (411.1 ps here), which leaves 740 - 300 - 411.1 = 28.9 ps, and the port buffer
(16.56 ps) and the LVT flop's setup (13.50 ps) need 30.1. Sizing cannot move an input's port
delay, so the repair rounds stopped there. CI's layout gate failed on it, as it must.

l4-c25, release 2.2's core
--------------------------

``flow/floorplan.py --core`` now holds a released core, and the four-lane configuration gives it
release 2.2's 301.806 by 188.73 um (commit ``41e5bf1``), so the die stays 306.126 by 193.05 um.
Global routing left 2 edges over capacity on its first route and 1 on the full route (x = 210.3
um, y = 13.7 um, near the south edge), and the router went from 21,932 violations to none. The ECO stage's rounds stopped at ``rst_n`` with
-7.04 ps, since the reference register now arrived at 416.7 ps, and the run was stopped in its
leakage step.

A trial on l4-c25's routed layout took the port buffer out, so that the pin drives the first stage
beside it, and gave that flop the SLVT flavour (``DFFHQNx1_ASAP7_75t_SL``, setup 7.59 ps against
13.50 ps), then routed and extracted again::

   before   rst_n (in) 716.72, port_buffer_rst_n31744/Y 733.28, setup 13.50   slack  -4.04
   after    rst_n (in) 716.74, sync_stage1/D 716.81, setup 7.59             slack +15.59

l4-c26, the reset step
----------------------

The ECO stage now takes that step ahead of its repair rounds (``flow/eco.tcl``, Reset pin; commit
``8ca8dfb``). Its rounds then reached the register paths, and the final report read +4.96 ps of
setup and +14.10 ps of hold; the layout gate passed::

   round      setup_ps    hold_ps   slew    cap slvt_pct
   start         -4.04      10.09     11      0  23.71
   reset         -1.24      10.09     11      0  23.71
   round 1        4.35      14.10      0      0  23.84
   round 2        5.08      14.10      0      0  23.84
   round 3        5.04      14.10      0      0  23.84
   leakage        4.96      14.10      0      0  17.56

Its abstract, though, had 118 of the 458 pins elsewhere: the pin placer chose new places on the
north and south edges for the configuration port, the clocks, the resets and the scan ports, whose
region it alone decides. The top's wiring to them would not have stood.

l4-c27, release 2.2's pins
--------------------------

The pin script now places every signal pin at its rectangle in the committed abstract, after the
constraints, and fails unless it holds all of them (commit ``42d8ccf``). On l4-c25's first
placement it put all 458 pins, supplies included, exactly where release 2.2's abstract has them.

Placement read -3.18 ps of setup with ideal clocks. Global routing ended with no edge over capacity
on its first route and on the full route after the repairs (``GRT-0096`` totals of 0), with -7.96
ps of setup, and the router went from 21,605 violations on its first pass to none from its eighth
of 11 passes. The ECO stage::

   round      setup_ps    hold_ps   slew    cap slvt_pct
   start         -5.53       8.08      0      0  23.58
   reset         -5.53       8.08      0      0  23.58
   skew          -7.47       8.08      0      0  23.58
   round 1        4.88      14.15      0      0  23.60
   round 2        4.89      14.15      0      0  23.60
   round 3        4.89      14.15      0      0  23.59
   7779 of 21028 cells of flavour SL with 20.0 ps of setup slack took flavour L, no path below 15 ps
   8077 of 37608 cells of flavour L with 20.0 ps of setup slack took flavour R, no path below 15 ps
   leakage        4.68      14.15      0      0  17.43

Here the worst path at the start was a register path, so the reset step left the worst slack where
it was, and the useful-skew step's six buffers made it 1.94 ps worse before the repair rounds
closed it. The final report reads::

   u_reset_sync.sync_stage1$_DFF_P_/D (DFFHQNx1_ASAP7_75t_SL)  732.23  692.10   40.13 (MET)
   cfg_rdata[16] (output)               2327.96  422.37 1905.58 (MET)
   u_re_mapper.g_lane[0].u_phase_iq.y3[9]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1056.67 1051.99    4.68 (MET)

``rst_n`` keeps +40.13 ps against +9.20 ps on l4-c23, with the reference register at 392.0 ps.
The worst setup path is the phase rotation of lane 0 of the mapper, +4.68 ps, and hold ends at
+14.15 ps. The layout gate passes, and the abstract that ``make views`` wrote is byte for byte
release 2.2's.

l4-c28, rst_n's port buffer
---------------------------

The release run s25 (``make signoff SIGNOFF_RELEASE=1`` at ``c6a82cb`` on l4-c27) failed the
sign-off command's electrical check, 31 minutes in, and was stopped there::

   FAIL  electrical   12 of 13 items passed, 1858 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

Every digital port must meet its logic through a buffer or pad, and the ECO stage's reset step had
taken ``rst_n``'s away. Its other checks that had ended by then passed (rebuilt, lock, structure,
design, grid, crossings, equiv, lvs, bench, coverage, parasitics, slack and corners).

A stage after the ECO (``flow/reset_buffer.tcl``, commits ``d11d21e`` and ``9db8562``) now puts an
SLVT ``BUFx2`` back between the pin and the first stage, beside the flop, and routes it. Its
first run stopped at ``RSZ-3017``, because the clock tree stage holds every port net under
``dont_touch``; the stage now lifts that for the one insertion and holds the new buffer and net
as the other port buffers are held. On l4-c27's ECO database it gave l4-c28::

   rst_n (in)                                     692.05
   port_buffer_rst_n125219/Y (BUFx2_ASAP7_75t_SL)  708.67
   library setup time (DFFHQNx1_ASAP7_75t_SL)       -7.37
   slack                                            23.93

The worst setup and hold (+4.68 and +14.15 ps), the router's count (0) and the abstract are those
of l4-c27, and the layout gate passes. Because l4-c27's clock tree puts the reference register at
391 ps, the buffer costs ``rst_n`` 16.2 ps and leaves it well clear. On l4-c25, at 416.7 ps, it
could not have stood. The ECO stage's reset step still takes the buffer out before its repair
rounds; folding both into that step needs the ECO stage run again, which was not done for this
release.

.. list-table::
   :header-rows: 1

   * - Run
     - Core
     - Pins
     - Global route, first and full
     - Final report, setup and hold
     - Worst setup path
   * - l4-c23 (release 2.2)
     - 301.806 x 188.73 um
     - release 2.2's
     - 0 and 0 edges
     - +8.46 and +14.20 ps
     - ``u_re_mapper.g_lane[0].u_phase_iq.y2[10]`` (``rst_n`` +9.20 ps)
   * - l4-c24
     - 301.59 x 188.73 um
     - placed anew
     - 0 and 2 edges
     - -1.22 and +14.32 ps
     - ``rst_n``
   * - l4-c25
     - 301.806 x 188.73 um
     - placed anew
     - 2 and 1 edges
     - ECO rounds at -7.04 ps, no final report
     - ``rst_n``
   * - l4-c26
     - as l4-c25
     - as l4-c25 (118 moved)
     - as l4-c25
     - +4.96 and +14.10 ps
     - ``u_re_mapper.g_lane[0].u_phase_iq.y3[17]``
   * - l4-c27
     - 301.806 x 188.73 um
     - release 2.2's
     - 0 and 0 edges
     - +4.68 and +14.15 ps
     - ``u_re_mapper.g_lane[0].u_phase_iq.y3[9]``
   * - l4-c28 (release 2.3)
     - as l4-c27
     - release 2.2's
     - as l4-c27
     - +4.68 and +14.15 ps
     - ``u_re_mapper.g_lane[0].u_phase_iq.y3[9]`` (``rst_n`` +23.93 ps)
