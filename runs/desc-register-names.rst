Register names in nnp_desc's rtl check
======================================

Sign-off's rtl check proves a level's final netlist against its RTL register
by register, and needs a register of one to pair with the same register of the
other. On ``nnp_desc``'s routed netlist of d28a4dc it failed the 32 descriptor
port registers fed by bit 14 of word 3 of the output stage's group register
``c_value``, an unpacked array of eight 16-bit words. The RTL reader names that
bit by its flat index (``c_value[78]``, counting from word 0 at the top), while
synthesis keeps ``c_value[3][14]``, so the check found no pair for it.

A ``[[retimed]]`` entry for ``u_output.c_value*`` then made the check pass. That
entry was wrong: synthesis moves no register there, and the entry also left
everything behind ``c_value`` (the four lanes' word registers, up to 4,096 port
registers) to the random runs instead of the proof.

Fix
---

``c_value`` is now one 128-bit vector with the same bit order (word n in bits
16n to 16n+15), so the RTL reader and synthesis name every bit alike, and the
entry is gone from ``signoff/nnp_desc.toml`` and ``signoff/nnp_desc_b0.toml``
(5901647). The tile's testbench passes all 13 items on the new RTL (198 cycles
an atom).

Results
-------

``signoff run --only rtl`` first ran on a copy of the configuration that named
the floorplan DEF of the new synthesized netlist (not committed, since it only
served this check), and then, with the committed configuration, on the routed
netlist of b7dd87c (``--only slack,electrical,rtl,equiv``), which reads::

   PASS  equiv        6 of 6 items passed, 159 s
   PASS  rtl          7 of 7 items passed, 1722 s
           note: not a full proof: 4252 of 143810 compare points rest on 20000 random cycles

.. list-table::
   :header-rows: 1

   * - netlist
     - entry
     - rtl check
     - points on random cycles
   * - routed, d28a4dc
     - none
     - fails, 32 port registers unpaired
     - not reached
   * - routed, d28a4dc
     - ``u_output.c_value*``
     - passes
     - 4,306 of 143,045, ``c_value`` among them
   * - synthesized, 5901647
     - none
     - passes
     - 4,307 of 143,810
   * - routed, b7dd87c
     - none
     - passes
     - 4,252 of 143,810

On the routed netlist every point on random cycles is the next state of an
arithmetic register whose logic synthesis restructured, as ``points.txt`` of the
check lists them: 1,848 in the triplet stage (its products, row terms and
sums), 1,263 in the force scatter (its gradient multipliers, force products
and adder tree) and 1,141 in the pair stage (its lanes and the products of
distance and cutoff). None is in the output stage or at a port.
