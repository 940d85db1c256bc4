Flat timing of the tile
=======================

``make flat-timing LEVEL=nnp_tile`` links the final netlists of the top, the
four lanes and ``nnp_desc`` as one hierarchy and reads each level's sign-off
parasitics under its instances, setup at SS and hold at FF, one corner a
session. The inputs were the A0 sign-off runs of the top (layout of aa0314a)
and of the lane (its rebuild, SIGNOFF PASS), and the sign-off run of
``nnp_desc`` on its routed database of 4f227c9, which has 318 router markers
and no repair on routed wires. Each session took about 40 s and 2.5 GB.

Results
-------

::

   flat nnp_tile setup at SS between registers: WNS -181.7 ps, TNS -57711.9 ps, 2379 endpoints failing
   flat   endpoints failing in u_desc      2375, worst -181.7 ps
   flat   endpoints failing in u_lane0        3, worst -82.8 ps
   flat   endpoints failing in u_lane2        1, worst -18.9 ps
   flat   u_desc    to u_lane0      -82.8 ps  u_lane0/desc_data_q[911]$_DFF_P_/D
   flat   u_desc    to u_lane2      -18.9 ps  u_lane2/desc_data_q[1020]$_DFF_P_/D
   flat   u_desc    to nnp_tile      15.7 ps  u_force_out.in_data[65]$_DFFE_PP_/D
   flat   nnp_tile  to u_desc        21.7 ps  u_desc/atom_data_q[199]$_DFF_P_/D
   flat nnp_tile hold at FF between registers: WNS 1.6 ps, TNS 0.0 ps, 0 endpoints failing
   flat nnp_tile B0 step at SS: 829 data nets above 110 ps
   flat nnp_tile B0 step at FF: 6 hold endpoints under 10 ps

.. list-table::
   :header-rows: 1

   * - check
     - flat
     - levels alone
   * - setup inside ``nnp_desc``
     - -181.7 ps
     - -218.3 ps (flow, its own extraction)
   * - setup across boundaries
     - -82.8 ps (``nnp_desc`` to lane 0)
     - top +4.3 ps with the views
   * - hold between registers
     - +1.6 ps (in ``nnp_desc``)
     - top and lane pass at sign-off, ``nnp_desc`` +2.5 ps (flow)
   * - B0 step, nets above 110 ps at SS
     - 770 ``nnp_desc``, 35 lane, 24 top
     -
   * - B0 step, hold endpoints under 10 ps
     - 6, all in ``nnp_desc``
     -

Every setup miss ends in ``nnp_desc`` or on its descriptor outputs. The four
lane endpoints are driven by ``nnp_desc`` pins whose nets its unfinished route
leaves with transitions up to 701 ps (``desc2_data[1020]``). Paths between the
lanes and the top meet setup by 39 ps and more, and hold between registers
holds everywhere. No top or lane path is within the 4 to 6 ps by which flat
hold can read worse than a block alone.

Port paths
----------

The first run counted 742 setup and 553 hold misses at the top's ports (worst
-37.8 ps and -27.8 ps, ``mcast_out_data[66]``), which sign-off passes at the
top. The port budgets count from the mean clock arrival at the registers
(sign-off's SDC helper), and in the flat netlist that mean takes in the
partitions' registers, whose clocks arrive 90 ps later than the top's
multicast stages. The capture clock of ``mcast_out_data[66]`` was
``u_lane3/u_grad.gradients[62][11]``. Port budgets are judged by sign-off at
each level, so the script now counts port paths apart, and its WNS, TNS and B0
rows are those between registers. A first change took the worst slack from the
first path group and gave +150.7 ps with 2,379 endpoints failing; the script
now sorts the paths by slack, and that bad reading is what showed the fault.

The miss stands in ``signoff/pending`` under ``nnp_tile/flat_timing``. It
closes only with ``nnp_desc``.

Run on the top of f01637f
-------------------------

On the recorded sign-off outputs of the top's layout of f01637f (see "First
sign-off runs of the top"), setup between registers is again -181.7 ps, with
2,384 endpoints failing: 2,375 in ``nnp_desc``, 4 in the lanes and 5 in the
top, worst -23.6 ps at ``u_force_out.in_data[65]`` from ``nnp_desc``'s force
outputs. Hold between registers is +1.6 ps, and the B0 step counts 8 hold
endpoints under 10 ps at FF.
