nnp_desc laid out again on the vector group register
=====================================================

The change of ``c_value`` to one vector (run record "Register names in
nnp_desc's rtl check") changed ``nnp_desc``'s netlist, so the level was laid
out again. Three faults of the last layout were mended in the same builds: 17
slew pins at A0, the east gradient port registers far inside the die (the
cause of its -10.5 ps), and the n-wells without tap in the empty strips in
front of the SRAM pins and beside the atom and force band, which the top's lvs
had found (1,168 of them).

Builds
------

Every build ran on the netlist of 5901647 (249,244 cells at synthesis), with
the same floorplan (229.608 x 387.840 um, 60.0%). Setup is the flow's, at SS on
extracted wires after the routed repair's first round.

.. list-table::
   :header-rows: 1

   * - build
     - after the clock tree
     - global route (edges over capacity)
     - detailed route
     - first repair round
   * - no anchors, as at d28a4dc
     - -79.9 ps
     - -133.4 ps (956)
     - -283.4 ps
     - stopped
   * - gradient port registers anchored
     - -65.6 ps
     - -90.4 ps (1,409)
     - -69.1 ps
     - -62.2 ps (kept)
   * - and every derivative SRAM register
     - -35.9 ps
     - -153.7 ps (4,492)
     - -316.0 ps
     - -394.4 ps
   * - and the SRAM read registers only
     - -77.5 ps
     - -98.5 ps (1,441)
     - -72.6 ps
     - -67.9 ps, -123.9 ps after the trims

The build without anchors draws far worse than d28a4dc did (-32.5 ps at global
route), on a netlist that differs only in the names of 128 registers; the run
record "Register stages at the derivative SRAMs" saw the same spread between
c9686cb and d28a4dc. Its worst paths ran from an SRAM's read data to its read
register over an unbuffered wire of 677 ps, since the read registers had been
placed 140 to 220 um from their SRAMs on average. Anchoring the SRAM registers
beside their pins takes that wire away, but crowds the pin edges, and global
route overflows. The gradient port registers alone are kept anchored.

Filling the strips before detailed routing was tried first, with decaps: the
detailed route of the gradient-anchored build read -69.1 ps with and without
it, so it did not change the route, but the fill now goes in after the last
route, with plain fillers only.

The kept build, two repair rounds and the trims
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - round
     - setup
     - hold
     - slew and capacitance misses
   * - detailed route
     - -69.1 ps
     - +10.3 ps
     -
   * - 1 (every signal net routed again)
     - -62.2 ps
     - +10.8 ps
     - 42
   * - 2
     - -53.6 ps
     - +12.3 ps
     - 44
   * - 3 to 7 (hold and buffer trims, repair)
     - -49.3 ps
     - +11.5 ps
     - 26
   * - 11 and 12 (slew)
     - -49.6 ps
     - +11.4 ps
     - 0
   * - 13 to 15 (hold ends, shift hold)
     - -49.6 ps
     - +12.5 ps, shift +12.5 ps
     - 0

A first version of the slew rounds let ``repair_design`` buffer with its 25%
margin; in one round it resized 19 cells and added 23 buffers on nets that met
the limit, and setup went from -49.8 to -65.6 ps. It now aims at the limit
itself. After the last route the 15 partial blockages are removed and 83,966
plain fillers fill the strips.

The worst paths are now in the arithmetic of the pair stage (``r2_product`` to
``scaled_part_3``) and the triplet stage (``power2_5`` to ``power_6``,
``unit_digits_8`` to ``row_term_j``), between registers a few micrometres
apart, and no longer at the ports.

Sign-off
--------

``signoff run --only slack,electrical,rtl,equiv`` on this layout reads as
follows. Every slew, capacitance and fanout item passes; the one failure is the
old row for them, which is removed::

   PASS  equiv        6 of 6 items passed, 159 s
   PASS  rtl          7 of 7 items passed, 1722 s
   FAIL  electrical   13 of 14 items passed, 4148 s
           fail pending/*: nothing fails under the pending row nnp_desc:electrical: remove the row
   OPEN  slack        33 of 36 items passed, 4153 s
           fail setup/func/SS: -0.049406 ns, u_deriv.u_triplet.u_math.scaled_k[0][0][0][7]$_DFF_P_/QN to
                u_deriv.u_triplet.u_math.row_term_j[127]$_DFF_P_/D; 2094 of 92316 endpoints miss, by 35.04 ns in all
           fail setup/func/TT: -0.041629 ns, u_deriv.g_bank[11].u_bank.u_ram.u_ram/rd_out[3] to
                u_deriv.g_bank[11].u_bank.rdata_q[3]$_DFF_P_/D; 3 of 92316 endpoints miss
           fail setup/func/FF: -0.040389 ns, the same path; 1 of 92316 endpoints miss

.. list-table::
   :header-rows: 1

   * - figure
     - d28a4dc
     - b7dd87c
   * - setup at SS (sign-off)
     - -10.5 ps, 62 ends
     - -49.4 ps, 2,094 ends
   * - worst place
     - east gradient port registers
     - pair and triplet arithmetic; at TT and FF one SRAM read
   * - hold (sign-off)
     - +12.2 ps
     - +12.5 ps
   * - slew pins at A0
     - 17 (worst 222.9 ps)
     - 0
   * - die
     - 89,219 um2
     - 89,051 um2

The whole sign-off of ``nnp_desc`` was not run: at its size it takes about four
hours, which did not fit beside the lane's two recorded runs and
the top's checks. Its read register ``g_bank[11].rdata_q[3]`` still stands far
from its SRAM, so the read registers need a place near their SRAM that does not
crowd the pin edge, such as a region a few rows deep along it.
