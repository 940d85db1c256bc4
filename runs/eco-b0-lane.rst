B0 ECO of the lane
==================

The B0 stepping raises hold uncertainty to 10 ps and lowers the data
transition limit to 110 ps, on the routed A0 database with its clock tree,
macros, outline and pins frozen. ``make eco LEVEL=nnp_lane`` runs
``eco/b0.tcl`` on ``11_repair`` with ``constraints/b0.sdc`` read after the
lane's own constraints.

First try
---------

The first version repaired transition with ``repair_design`` at a 5% margin
and hold at a 3 ps margin. It inserted 87 cells and resized 78, 81 of them
hold buffers that padded endpoints which already met hold (7.4 ps at FF), and
setup fell from +25.6 to +2.8 ps. Each later round, rerouting the buffered
nets, lost more, down to -25.5 ps. The worst path ran through a chain of three
slew buffers that ``repair_design`` had put on one column net::

   load_slew18817/Y (BUFx2_ASAP7_75t_SL)   23.7
   load_slew18818/Y (BUFx10_ASAP7_75t_L)   31.7
   load_slew18814/Y (BUFx2_ASAP7_75t_L)    77.9
   -25.5   slack (VIOLATED)

Fix
---

Each net above 110 ps now gets its driver one size up, which adds no cell and
no wire. Only a driver already at its largest size, or a delay cell, goes to
``repair_design``. Hold is repaired only where an endpoint is below the 3 ps
margin. The scan enable's tree is set free for every transition count and
repair, since sign-off checks it in both modes (see "Lane sign-off passes").

Result
------

On the A0 build of 29c8530 the ECO changed 7 of 52,744 instances (2 added, 5
resized, 0.01%) and rerouted 12 nets with no router violation.
``signoff run signoff/nnp_lane_b0.toml -j 4 --record`` took 36 minutes::

   SIGNOFF PASS nnp_lane_b0: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
   PASS  frozen       5 of 5 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - B0
   * - setup WNS, SS
     - +35.1 ps
     - +35.0 ps
   * - hold WNS, FF
     - +14.8 ps at 5 ps uncertainty
     - +9.8 ps at 10 ps uncertainty
   * - worst data transition, SS
     - 122.9 ps
     - 105.7 ps (limit 110)
   * - instances changed
     -
     - 7 (0.01%)
   * - hold buffer share of cell area
     - 4.6%
     - 4.60% (limit 7%)
   * - frozen clock tree, logic, pins, outline
     -
     - 0 changes

The hold buffer share is from ``make targets-check`` (``scripts/targets_check.py
--stepping B0`` on ``12_b0.def``). That check's B0 step count fails, because
it needs the flat timing of the whole tile, which has not run: the top does not
route clean yet. The bench of this run measured 215 cycles an atom, the
figure of the testbench and RTL of 288cb30.

B0 on the 188 um lane
---------------------

On the lane's new outline the ECO first changed nothing, because each
extraction read the level's constraints again and with them A0's hold
uncertainty and transition limit. With B0's constraints read after each
extraction, it resized 39 cells and added 4 (43 of 50,236 instances, 0.09%).
The first B0 run then failed drc on a GDS streamed before the ECO's last
change (1,468 wires and 138 cells differed from the database); streamed again,
the recorded run on the build of bbff756 reads::

   PASS  frozen
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS nnp_lane_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup stays at +20.1 ps and hold is +4.1 ps with B0's 10 ps uncertainty. Hold
cells are 2.94% of cell area, SLVT 2.5% of cells, and the flat B0 step finds
no hold end under 10 ps (``make targets-check STEPPING=B0``).

On the lane with M4 and M6 crossing pins (4db5fbc) the ECO resized 3 cells and
moved one (4 of 50,705 instances, 0.01%), and the recorded B0 run reads::

   PASS  frozen       5 of 5 items passed, 130 s
   PASS  slack        36 of 36 items passed, 872 s
   PASS  drc          3 of 3 items passed, 2247 s
   SIGNOFF PASS nnp_lane_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup stays at +37.0 ps and hold is +5.2 ps with B0's 10 ps uncertainty.

Rebuilt on a new machine (build of 728a8eb, whose changes do not reach the
lane), the ECO again changes 0.01% of instances, and the recorded run reads::

   PASS  frozen       5 of 5 items passed, 164 s
   PASS  slack        36 of 36 items passed, 403 s
   PASS  drc          3 of 3 items passed, 2115 s
   SIGNOFF PASS nnp_lane_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup is +37.0 ps and hold +5.2 ps, as before.
