Full sign-off of nnp_lane
=========================

The sign-off command ran in full on the lane's routed and repaired database,
built at commit 5dadb44, with ``signoff run signoff/nnp_lane.toml -j 4``. It
took 66 minutes. 25 checks passed, and gatesim, ir and record failed::

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 1.7647 % (at most 0.7), 12.4 mV at u_store.u_ram (129.676, 86.256)
           fail drop/VSS: 1.6429 % (at most 0.7), 11.5 mV at u_store.u_ram (129.676, 86.256)
   FAIL  gatesim      0 of 18 items passed
           fail synth/test=workload: fails from seed2: %Error: nnp_desc_scatter.sv:851: Assertion failed
   ERROR record       runs/signoff.csv has no row for nnp_lane
   figures: setup_slack_ns=0.026882 hold_slack_ns=0.013289 power_mw=133.7 cell_area_um2=7605.8

.. list-table::
   :header-rows: 1

   * - figure
     - flow, after the routed repair
     - sign-off
   * - setup WNS at SS
     - +20.8 ps
     - +26.9 ps
   * - hold WNS at FF
     - +13.6 ps
     - +13.3 ps
   * - slew and capacitance misses
     - 0
     - 0

The routed repair's slack now tracks sign-off's within 6 ps, where the earlier
build without parasitics in the repair read +26 ps against -62 ps.

The IR miss sits at one node, the 64x64 register file, whose 1.5 mW is drawn
through few connections to the straps. The gatesim miss comes from a random
start state in which the partitions' assertions run before any reset has
reached them. Both stand in ``signoff/pending``. Three mutants survive
(6, 16 and 17, in the lane's layer select and sequencer), within the bar.
