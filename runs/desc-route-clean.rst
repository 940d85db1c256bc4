nnp_desc routes clean
=====================

Cause
-----

The output stage built each descriptor word in one 1,024-bit register and
copied it into four port registers, one set beside each lane's pins. Every
word bit therefore ran to both port edges, and on each edge from one lane's
pin span to the other's. On the west edge those 1,024 runs crossed the atom and
force band, and the detailed route of 84ee5e1 ended at 53,154 markers, 91% of
them there (run record "Floorplan revision of nnp_desc").

Fix
---

The word is now built in the port register of the lane that receives it
(bb80209). The converter's eight BF16 values are registered once more and sent
across the die as one 128-bit group with its group number, and only the
receiving lane's register takes them. That register stays unchanged from the
send to the lane's valid cycle, since the next word starts converting only
after the send, so the lane sees the same value as before. The tile's
testbench passes at 200 cycles an atom, and the output stage's own bench now
checks the word in the lane's valid cycle. The flop count falls by 1,024.

With the runs gone, the strip in front of the band in which global routing had
cut M3 and M5 no longer served, and it was removed (03c02a1). Two builds of the
same netlist, with and without the cut, were judged at global route after its
repair:

.. list-table::
   :header-rows: 1

   * - build
     - die over capacity
     - gcell edges short
     - worst spot
     - setup (ps)
   * - with the M3 and M5 cut
     - 35%
     - 1
     - 154% at (38.8, 218.9), the band
     - -341.5
   * - without it (kept)
     - 28%
     - 0
     - 133% at (104.9, 210.9)
     - -227.7

The detailed route of 03c02a1 went from 89,073 violations after its first pass
to 146 after the sixth and to none, in 5 minutes on 6 threads (84ee5e1 started
from 273,484 and stopped after 18 minutes). The parameter writes were then
registered at the pins (93f044c), since 416 ends from ``par_addr`` into the
parameter registers missed by up to 125.6 ps at global route. Its detailed
route ended with no marker too.

Repair on routed wires
----------------------

On the routed wires of 03c02a1 setup read -310.4 ps over 8,107 ends (TNS
-450,151 ps) and hold +6.2 ps. The first repair round resized 17,318 cells and
added 3,381 buffers (-160.6 ps on the old wires), which touched 23,861 nets.
The router mended those wires from 123,757 violations to 19,682 in 25 minutes
and stopped, with setup at -224.3 ps on the faulty wires, so that build was
stopped. A round that changes more than 10,000 nets of ``nnp_desc`` now routes
the whole level again from a new global route (728a8eb), which took about ten
minutes to reach no marker.

On 93f044c the routed wires read setup -504.2 ps and hold +5.1 ps. Its first
round resized 16,538 cells and added 3,742 buffers (-209.1 ps on the old
wires), the whole level was routed again and ended with no marker, and the
new wires read setup -434.6 ps, hold +9.9 ps and 190 slew and capacitance
misses. A second round with setup repair touched 15,496 nets, and the new
route stayed at about 1,300 violations after 15 passes. A second round of
slew and hold repair alone touched 3,820 nets, and the router's mending of
them stayed between 1,400 and 2,200 violations. Both were stopped.
``nnp_desc``'s repair now ends after its first round (``routed_repair_rounds``),
so its routed database has no marker but keeps the 190 slew and capacitance
misses, and hold in scan shift is not mended there.

.. list-table::
   :header-rows: 1

   * - build
     - setup after the tree (ps)
     - global route after repair
     - detailed route
     - routed setup, hold (ps)
   * - 84ee5e1 (one output word)
     - -117.1
     - 48%, 35 edges short, -370.6 ps
     - 53,154 markers after 18 min
     - -312.8, -2.2 (faulty wires)
   * - 03c02a1 (word in the port registers)
     - -113.6
     - 28%, none short, -227.7 ps
     - no marker after 5 min
     - -310.4, +6.2 (before repair)
   * - 93f044c (parameter writes registered)
     - -72.1
     - 35%, 6 edges short, -443.8 ps
     - no marker
     - -434.6, +9.9 (after one round)

Sign-off with ``--only slack,electrical`` on the routed layout of 93f044c
(65 minutes at ``-j 4``) reads::

   OPEN  electrical   7 of 13 items passed, 3875 s
           fail slew/func/SS: 190 pins over; worst rebuffer123421/A 0.8875 ns (at most 0.15)
   OPEN  slack        32 of 36 items passed, 3878 s
           fail setup/func/SS: -0.43434 ns (at least 0), grad2_data[169] to grad_data_q[681]$_DFF_P_/D; 7772 of 75438 endpoints miss
           fail output_setup/func/SS: -0.052898 ns (at least 0), grad0_ready$_DFF_P_/QN to grad0_ready; 10 of 4284 endpoints miss

Hold is +10.1 ps. The worst end is an east lane's gradient port register,
which placement drew far inside the die toward the gradient buffers.

Where setup is lost
-------------------

The ends that missed setup on the global route of 03c02a1 (7,591 of them), by
the units at their start and end:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - ends
     - worst (ps)
   * - triplet stage
     - derivative SRAMs' write data
     - 2,233
     - -238.8
   * - triplet stage
     - triplet stage
     - 2,119
     - -207.9
   * - pair stage
     - pair stage
     - 872
     - -123.7
   * - lanes 2 and 3's gradient pins (east edge)
     - gradient port registers
     - 387
     - -176.2
   * - lanes 0 and 1's gradient pins (west edge)
     - gradient port registers
     - 85
     - -32.5
   * - force scatter
     - force scatter
     - 1,071
     - -176.0
   * - parameter pins
     - parameter registers
     - 416
     - -125.6
   * - derivative SRAMs' read data
     - scatter's read register
     - 66
     - -141.3

The worst path runs from the triplet stage's last register through seven
buffers and six gates to the write data of a derivative SRAM in a corner, 1,114
ps from the clock edge on placement estimates. Its launch clock arrives at
497.6 ps and the SRAM's at 408.4 ps on those estimates, and the tree's
latency rises by about 80 ps from placement estimates to global-route ones.
The twelve derivative SRAMs stand in the four corners and at the middle of the
north and south edges, up to 230 um from the triplet stage, which writes and
reads all of them, and the scatter's read register takes the data of all
twelve. No repair of sizes and buffers closes such paths. The next change is
a register stage at each group of derivative SRAMs, on the write data and on
the read data, with the triplet stage's forwarding of a row that is written
back while it is read moved by the same cycle (design review R1).

Between builds of nearly the same netlist, routed setup ranged from -310.4 ps
(03c02a1) to -504.2 ps (93f044c), so a single build decides nothing about
changes of a few tens of picoseconds.

One more change was tried on the build of 93f044c and not kept: the gradient
port registers held beside their pins during global placement, since the east
lanes' registers had been placed up to 100 um inside the die. Global route
after its repair then read setup -323.2 ps and hold -94.9 ps, with 7,589 ends
short of hold (scan inputs of the pair stage among the worst), 34% of the die
over capacity and one edge short.
