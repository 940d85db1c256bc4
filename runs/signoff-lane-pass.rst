Lane sign-off passes
====================

The lane's first full sign-off (``runs/signoff-lane.rst``) failed on static IR
drop at the 64x64 register file, on gate-level simulation and on the missing
record. The reset guard fix (e366155) took care of gate-level simulation. This
record covers the IR drop, a transition miss that the next run found, and the
recorded run.

IR drop
-------

The register file is 8.4 um wide, and the core's M5 straps, a pair every
4.32 um, crossed it once a net. Its 1.5 mW came through that one strap::

   fail drop/VDD: 1.7647 % (at most 0.7), 12.4 mV at u_store.u_ram (129.676, 86.256)

A macro grid of its own with M5 pairs every 0.86 um over the register file took
the drop to 0.86% on VDD and 0.95% on VSS (run ``--only power,ir``). The worst
nodes were then the clock tree's largest buffers, at 6 mV, about 2 um from the
nearest M5 pair. The core's M5 pitch was halved to 2.16 um (55cf100).

Transition on the scan enable
-----------------------------

The next full run (at 55cf100) passed everything but the electrical check::

   fail slew/func/SS: 23 pins over; worst rebuffer112/A 0.2256 ns (at most 0.15)

All 23 pins lie on the scan enable's buffer tree. The functional constraints
hold ``scan_en`` at 0, so the routed repair never saw those nets, while sign-off
checks transition on every net in both modes. The routed repair now sets
``scan_en`` free for the electrical repair and its counts (29c8530); it mended
7 nets with 8 buffers and 7 resized cells.

Result
------

``signoff run signoff/nnp_lane.toml -j 4 --record`` on the build of 29c8530 took
36 minutes::

   SIGNOFF PASS nnp_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - first run (5dadb44)
     - this run (29c8530)
   * - setup WNS, SS
     - +26.9 ps
     - +35.1 ps
   * - hold WNS, FF
     - +13.3 ps
     - +14.8 ps
   * - IR drop VDD / VSS
     - 1.76% / 1.64%
     - 0.52% / 0.62%
   * - worst data transition, SS
     - under 150 ps
     - 122.9 ps
   * - power at TT, workload
     - 133.7 mW
     - 134.2 mW
   * - cell area
     - 7,605.8 um2
     - 7,585.9 um2

The figures went to ``runs/signoff.csv``. The bench and the mutants ran the
testbench of that commit, whose workload run measured the rate over every
energy beat after the eighth (200 cycles an atom). The drop is an estimate,
since the SRAM and register file power is only what the specification states.
Three mutants survive in the lane, as before (6, 16 and 17).

Sign-off of the rebuild
-----------------------

The lane was built again with the flow of bb71268 (content-based rebuilds, fixed
thread counts, and the repair and ECO changes made for the top, which leave the
lane alone), and its views came out identical to those of the signed-off
database. ``signoff run signoff/nnp_lane.toml -j 4 --record`` on that build::

   SIGNOFF PASS nnp_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup (+35.1 ps) and hold (+14.8 ps) are as before. Power at TT rose from 134.2
to 135.1 mW, since the testbench's mixed run now ends with bursts of empty
atoms. The B0 database was not built again and its sign-off was not run again.

Lane on the 188 um outline
--------------------------

The lane was laid out again on its new outline (161.244 by 187.920 um, rows
above and below the SRAM block) with its crossing pins on every M4 track. Its
first routed repair read +14.0 ps where sign-off read -14.4 ps on 419 port
inputs: the flow had taken the port budgets' mean clock arrival on estimated
wires, and the inputs carried four hold cells each. With OpenROAD's extraction,
the constraints read again after it and the surplus hold cells trimmed, the
whole run on the build of 5f33101 (recorded) reads::

   PASS  slack        36 of 36 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS nnp_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - 174.6 by 172.3 um lane
     - 161.2 by 187.9 um lane
   * - setup, hold (ps)
     - +35.1, +14.8
     - +20.1, +11.6
   * - power at TT (mW)
     - 135.1 (with the macro adders)
     - 86.1 (macros 57.3)
   * - IR drop, VDD
     - 0.52%
     - 0.44%

The drc draws of seeds 1 to 5 (65 windows each, ``--only drc --seed N``) pass
as well and cover the pin edges of the SRAM columns, where the top's drc had
found M4.S.2 markers in the old lane. A search of the new lane's and of the old
lane's rebuilt GDS found no M4 shape within 40 nm of a 256x128 edge that does
not touch it, so those markers are not traced to the lane's route.

Crossing pins on M4 and M6
--------------------------

The lane was built again with its crossing pins on every other M4 and every
other M6 track (70.6 um a lane) and with M6 tracks laid from 0.020 um, for
``nnp_desc``'s floorplan (run record "Floorplan revision of nnp_desc"). Its
route has no marker. The recorded run on the build of 4db5fbc reads::

   PASS  slack        36 of 36 items passed, 1338 s
   PASS  ir           2 of 2 items passed, 1358 s
   PASS  drc          3 of 3 items passed, 2448 s
   SIGNOFF PASS nnp_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +37.0 ps, hold +9.7 ps, power 85.25 mW at TT and the IR drop 0.44%
on VDD. A run on every other M4 track alone (2134bd4, 123.6 um a lane) had
passed as well, with setup +29.4 ps and hold +11.0 ps; that lane is not kept.
The drc draws of seeds 1 to 5 were not repeated on this build.

The lane was rebuilt on a new machine, with the same thread counts, on the
build of 728a8eb, whose changes since 4db5fbc do not reach the lane. The
recorded run on that build reads::

   PASS  slack        36 of 36 items passed, 634 s
   PASS  ir           2 of 2 items passed, 979 s
   PASS  drc          3 of 3 items passed, 2232 s
   SIGNOFF PASS nnp_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup (+36.97 ps), hold (+9.74 ps) and the cell count are the same as on the
build of 4db5fbc, and power differs by 0.001 mW.
