Register stages at the derivative SRAMs
=======================================

On its clean route of 93f044c, ``nnp_desc`` missed setup by 434.6 ps on about
8,000 ends, most of them on wires across the die to and from the twelve
derivative SRAMs, which stand in its corners and at the middle of its north
and south edges (run record "nnp_desc routes clean"). The worst path ran from
the triplet stage's last register through seven buffers and six gates to an
SRAM's write data, and the SRAMs are clocked about 90 ps before the flops, so
their input pins capture early.

Change
------

Every derivative SRAM now stands behind ``nnp_desc_deriv_bank``, which
registers its chip select, write enable, address and write data and its read
data (cd6f437). The triplet stage reads a row two stages earlier, so the data
reaches its old-row register in the same stage as before, and a row whose last
triplet is one to four cycles ahead comes from that triplet's sum, the write
stage or one of two copies of it (design review R1). A read also waits when
its macros have been held for the four cycles before it, so that the pair
stage's radial word never waits five cycles. The triplet stage's row-j write
data and its ports to the four groups of macros leave from registers as well
(f5822fd, c9686cb).

The unit bench of the derivative side passes (3,980 checks, every triplet
order for 2 to 20 members) and requires the two new forwarding paths to be
used. All ten runs of the tile testbench pass, and the workload run gives 198
cycles an atom (200 before), since atoms of 20 members now wait 8 cycles in
the triplet stage instead of 10.

Review
------

A review of the change worked an atom of 19 angular members through it: a
row-k write, the row-j write at the end of loop 2, a read and a write held one
group of macros in cycles 61 to 64, so a radial word pushed in cycle 60 was
still in the pair stage's one-word register when the next word was due, and
the assertion in ``nnp_desc`` fired. The partition bench's new dense run
(atoms of 32 records with 19 or 20 angular members) fails on every seed so.
The radial queue now holds two words (d28a4dc, review row F11), and the bench
passes 16 of 16.

Results
-------

All three builds run the same flow, with ``nnp_desc``'s outline drawn at 60%
from its own netlist. The second column is the first build of the register
stages (c9686cb), the third the build of d28a4dc with the two-word queue,
whose figures the README and ``signoff/pending`` give.

.. list-table::
   :header-rows: 1

   * - figure
     - 93f044c
     - c9686cb
     - d28a4dc
   * - cells at synthesis
     - 235,675
     - 249,899
     - 249,837
   * - die
     - 215.136 x 387.840 um
     - 229.608 x 387.840 um
     - 230.040 x 387.840 um (89,219 um2)
   * - setup after the clock tree
     - -72.1 ps
     - -55.2 ps
     - -26.4 ps
   * - setup at global route, after its repair
     - -443.8 ps, TNS -703.6 ns
     - -98.2 ps, TNS -77.9 ns
     - -32.5 ps, TNS -2.3 ns
   * - global route
     - 35% of the die over what detailed routing fills, 6 edges short
     - 1,591 edges over the adjusted capacity, none short of free tracks
     - 737 edges over the adjusted capacity, none short of free tracks
   * - router markers after detailed routing
     - 0
     - 0
     - 0
   * - setup, routed and repaired (flow)
     - -435.1 ps
     - -51.7 ps
     - -11.5 ps, TNS -0.2 ns
   * - hold and shift hold, routed and repaired (flow)
     - +12.0 ps, +12.0 ps
     - +12.1 ps, +12.1 ps
     - +12.2 ps, +12.2 ps
   * - slew and capacitance misses (flow)
     - 192
     - 13
     - 17

Between the second and third builds only the radial queue changed, by 261
flops, so most of the 40 ps between them is the spread between builds of
nearly the same netlist that the run record "nnp_desc routes clean" noted.

Sign-off with ``--only slack,electrical,rtl,equiv`` on the build of d28a4dc
reads::

   PASS  equiv        6 of 6 items passed, 122 s
   PASS  rtl          7 of 7 items passed, 1506 s
   OPEN  electrical   7 of 13 items passed, 1678 s
           fail slew/func/SS: 17 pins over; worst rebuffer124870/A 0.2229 ns (at most 0.15), hold148272/Y 0.2157 ns (at most 0.15)
   OPEN  slack        35 of 36 items passed, 1682 s
           fail setup/func/SS: -0.010532 ns (at least 0), grad2_data[16] to grad_data_q[528]$_DFF_P_/D; 62 of 92316 endpoints miss, by 0.1685 ns in all

Hold is +12.2 ps. The rtl check notes that 4,306 of 143,045 compare points
rest on 20,000 random cycles and are not proved (the triplet stage's sums, and
the 32 port registers behind ``c_value``, listed under ``[[retimed]]``).
The remaining misses stand at the east lanes' gradient port registers.

A second round of repair on routed wires was tried on the same detailed route
(``routed_repair_rounds 2``, which also runs the hold-buffer and buffer-chain
trims). Its second round read -41.8 ps, the trims' full reroute -1.3 ps, and
it ended at -1.3 ps, hold +10.7 ps and 18 slew misses. It is not kept: the
gain lies within the spread between reroutes, and it costs three more routes
of the whole level.

What this costs
---------------

The change adds about 8,500 flops, 3,450 um2 of cells after scan. At the
specified 60% the outline grows by 14.9 um to 230.0 um, and its area of
89,219 um2 is 4.5% over the limit's goal of 85,400 um2, which was drawn at 60%
from the netlist at RTL freeze. Keeping the outline of RTL freeze would put the
utilization at about 63.5%, outside the floorplan check's 1.5 points. The tile
grows to 596.5 by 412.0 um (245,786 um2, 1.448:1), within its 246,000 um2 and
1.45:1. The die-area miss stands in ``signoff/pending``.
