Poinsettia-NNP tile specification
=================================

Poinsettia-NNP is the neural-network potential tile of a molecular-dynamics
accelerator. The chip carries 48 of them. A tile takes one center atom with up to
32 neighbors and returns the atom's energy and a force for every pair. It runs at
1.475 GHz (678 ps) at the SS corner, 0.63 V and 100 C, in ASAP7, with about
300,000 placed cells and 66 SRAM macros in three hardened levels.

What is seen at the ports and registers is in :doc:`interface`, and the
arithmetic in :doc:`numerics`. This page covers the structure, the clocks, the
budgets and the margins.

Data flow
---------

An atom moves through the tile in this order:

#. The header and the record beats arrive on the west edge. The atom writer
   stores up to 32 records in the neighbor-record SRAM.
#. The pair stage reads one record every five cycles. It computes the distance,
   the unit vector, the cutoff function, the 12 radial functions of the
   neighbor's element with their derivatives, and the two angular radial
   factors. It writes one radial derivative word a record to the derivative
   buffer and one per-pair term for each neighbor inside the angular cutoff to
   the per-pair SRAM.
#. The triplet stage walks the pairs of the angular set, one triplet a cycle, and
   accumulates the 16 angular functions and their derivative rows.
#. The 64 descriptors leave ``nnp_desc`` as one 1,024-bit BF16 word, on the port
   set of the next lane in strict rotation.
#. The lane runs its element's network forward and backward and returns the
   energy and the 64 descriptor gradients.
#. The force scatter takes the gradient streams in the same rotation, multiplies
   them by the stored derivatives and sends the energy beat and one force beat per
   stored record.

Atoms leave in arrival order. Back-pressure on the force output or a slow lane
stalls the tile and never reorders atoms.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - copies
     - contents
     - SRAMs
   * - top
     - ``nnp_tile``
     - 1
     - I/O registers, AXI4-Lite slave and register block, weight staging and
       write path, reset synchronizers, AXI clock gate, multicast stages
     - none
   * - descriptor partition
     - ``nnp_desc``
     - 1
     - atom writer, neighbor-record store, pair stage, triplet stage, derivative
       buffer controller, descriptor output and dispatch, gradient intake, force
       scatter, parameter registers
     - 13 of 64x256, 1 of 128x64
   * - network lane
     - ``nnp_lane``
     - 4
     - descriptor register, sequencer, weight store and bank select, multiply
       columns, adder tree, activation unit, activation store, gradient buffer
     - 12 of 256x128, 1 register file of 64x64

The descriptor rotation and the gradient rotation are kept in ``nnp_desc``,
next to the data that they steer. The top only wires the four port sets from
``nnp_desc`` to the lanes, so no descriptor bit passes through a top register.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - organization
   * - derivative buffer
     - ``fakeram7_64x256``
     - 12
     - eight atom slots of eight addresses in every macro
   * - per-pair terms
     - ``fakeram7_64x256``
     - 1
     - two atom buffers, two pairs a word
   * - neighbor records
     - ``fakeram7_128x64``
     - 1
     - four atom buffers of 32 records
   * - weights
     - ``fakeram_256x128``
     - 12 a lane
     - six banks of 256 words by 256 bits
   * - activations
     - ``fakeregfile_64x64``
     - 1 a lane
     - h1 and fp1 as BF16, one neuron a word

Layer 3 and the reverse pass of layer 2 need ``C`` values of h2 and fp2 in one
cycle, more than one register-file read gives, so h2 and fp2 stay in two banks of
registers in the columns.

Every macro sits behind a wrapper (``nnp_sram_*``, ``nnp_regfile_64x64``). The
kit has no usable simulation model for 64x256, 128x64 or the register file, so
the project keeps its own behavioral models with the kit's pin names in
``rtl/macros``. Their Liberty views are typical only, so every timing figure
through a macro carries a 10% derate and is an estimate.

Derivative buffer
~~~~~~~~~~~~~~~~~

A slot holds one atom and takes eight addresses in every macro. Record ``j`` has
one radial word in macro ``j % 12`` at slot address ``j / 12``, so 32 records use
three addresses. Member ``i`` of the angular set has a row of three words in
macros ``3 (i % 4)`` to ``3 (i % 4) + 2`` at slot address ``3 + i / 4``, so 20
rows use five addresses and a row is read and written in one cycle. Of the 96
words of a slot, 32 radial and 60 angular are used.

Every macro has registers on all its inputs and on its read data
(``nnp_desc_deriv_bank``), because the macros stand at the die's edges, up to
230 um from the triplet stage and the scatter. Each wire across the die then runs
from register to register, and a read returns three cycles after its grant.
Accesses pass a macro's input register in the order granted, so a read granted
after a write to the same word returns the new word.

An atom holds its slot from the start of its pair stage to the end of its force
scatter, about 190 + 200 + 750 + 150 cycles plus the waits for dispatch, so at
one atom per 200 cycles about seven atoms hold slots at once. The 64 addresses of
a macro give eight slots of eight addresses. Six slots of ten addresses, as first
planned, held the tile to one atom per 266 cycles in the workload run.

Derivative rows
~~~~~~~~~~~~~~~

The triplet stage loops over ``j`` and, inside, over ``k > j``. Row ``k`` is a
read-modify-write of three words every cycle. Row ``j``'s terms are summed in
registers and added once after its loop. A row can come back before its own
write-back has landed, as triplets (17, 19) and (18, 19) do. A row whose last
triplet is one to four cycles ahead is therefore taken from that triplet's sum,
from the write stage, or from one of the two stages between the write stage and
the macros. At five cycles the read meets that write on its macros and waits a
cycle, and from six cycles on it passes the macros' input registers behind the
write. A row read that meets any other of the stage's own writes on the same
macros also waits a cycle, and so does a read whose macros the stage has held for
the four cycles before it, so that no run of holds on a group is longer than
four cycles.

Each row holds angular moments rather than the 16 functions' derivatives. The
functions are polynomials of degree 1 to 4 in the cosine, so for each of the two
angular radial factors the row keeps five scalar sums ``X[n]`` of ``c^n`` times
the other member's factor and four vector sums ``Y[n]`` of the same times the
other member's unit vector. The force scatter applies the polynomial
coefficients, the gradients and the member's own factors once per record. A
triplet costs about 80 multiplies, where evaluating the 16 functions and their
derivatives directly costs about 230, and a row is 34 values instead of 64.

Arbitration
~~~~~~~~~~~

The pair stage and the triplet stage share the derivative buffer and the
per-pair SRAM, and the triplet stage has priority on both. On the derivative
buffer it holds a group of three macros in every cycle in which it reads or
writes a row there. The pair stage's radial word comes next, and the force
scatter's reads take the macros that are left. On the per-pair SRAM the pair
stage writes in the cycles in which the triplet stage does not read.

The pair stage does not wait for either memory. Its per-pair word stays in a
one-word register and its radial words in a two-word queue, and each retries in
every cycle until the macro is free. The pair stage makes a word at most every
five cycles. The triplet stage holds a group of macros for at most four cycles in
a row, one more than a one-word register can wait before the next word is due,
so the radial queue holds two words and always has room for the next one. An
assertion in ``nnp_desc`` fires if the pair stage ever holds because the per-pair
register or the radial queue is full.

Weights
~~~~~~~

A lane reads 256 bits a cycle from a pair of SRAMs. At ``C`` columns a logical
word holds one input's weights for ``C`` consecutive neurons, packed without gaps.
One element's network takes 346 physical words at every supported ``C``, and the
four elements take 1,384 of the 1,536. The forward pass gives each column one
neuron and broadcasts the input. The reverse pass reads the same words, input by
input, and sums the ``C`` products in the adder tree, so no transposed copy of
the weights is needed.

``LANE_COLUMNS`` takes a divisor of 48 that one 256-bit read can feed (6, 8, 12
or 16). At 6 and 12 a staging register of two physical words and a rotator
deliver ``C`` weights a cycle. The customer's range runs from 6 to 20, but other
counts leave columns idle in every layer and counts above 16 need a 384-bit read.

The 256x128 macro has no write mask. AXI4-Lite writes 32 bits at a time into a
128-bit staging register in the top, and a write to quarter 3 commits the word
to all four lanes. Weight and parameter writes are taken only while the tile
is held idle, so an atom never runs on a mixture of old and new values.

Throughput
----------

A lane needs 10,848 multiply-accumulates an atom, forward and reverse, so at
``C`` columns about 10,850 / C cycles plus about 70 cycles of fill between layers.
At 16 columns that is about 750 cycles, and four lanes give one atom every 188
cycles. The triplet stage issues 190 triplets for 20 angular neighbors and waits
8 cycles where a row read meets its own write, so it takes 198 cycles an atom
and sets the pace. The pair stage needs about 190 cycles for 32 records,
overlapped with the triplet stage of the previous atom, and never waits for the
triplet stage (see Arbitration above). The tile therefore sustains one atom per
200 cycles at 16 columns, and the figure scales as 16 / C for smaller counts
(267 at 12, 400 at 8). No other atom shape takes longer.

Three lanes of the pair stage compute the 12 radial functions in phases 0 to 3
of a record and the two angular factors in phase 4. The squares, the cutoff
chain, the root, the reciprocal and the unit vector run on shared units in the
turns of a record. An atom of 32 records takes 160 cycles of issue and about 30
of pipeline. The workload run holds 198 cycles an atom while the pair stage
takes up to 191, so a sixth cycle a record (about 222) does not fit.

The force scatter makes one pass of its 16 GM units a cycle. Every record takes a
radial pass, and a member of the angular set takes five more (P, Q and the three
components of D), so an atom of 32 records and 20 members takes 132 passes, and
about 150 cycles with the loading of the next atom's gradients. A member's two ``Rr`` values share one
multiplier in the two cycles after its factor word lands, and ``S`` and the three
components of ``V`` share one adder, because a pass adds to one of them only. The
factor products take radix-4 digits coded when the pass starts. The final force
stage takes one record a cycle, since records outside the angular set close one
a cycle. A final stage of three cycles a record added 24 cycles to such an atom
and took the workload run to 205 cycles an atom.

The scatter reads 92 words of the derivative buffer for such an atom, the radial
word of every record and three words of every member, one request a cycle in
record order. A request waits while the triplet stage holds its group of macros.
In the workload run that is about 75 cycles an atom, so the reads take about 170
of the 200 cycles. The member bits that set the order are kept beside the buffer
as the radial words are written, and they reach the scatter with the atom. A
first version read all 32 radial words of the next atom ahead for these bits.
That made 124 requests and about 90 cycles of waits an atom, more than the 200
cycles, and held the tile to 215 cycles an atom.

The workload run of the testbench measures the figure. It prints
``FIGURE cycles_per_atom`` and ``FIGURE lane_columns``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - domain
   * - ``clk``
     - port ``clk``
     - 678 ps
     - everything except the AXI4-Lite slave
   * - ``axi_clk``
     - clock gate on ``clk``, enabled by port ``axi_clk_en``
     - 1,356 ps
     - AXI4-Lite slave
   * - ``clk`` in scan shift
     - port ``clk``
     - 10 ns
     - every scan flop

The chip's clock controller drives ``axi_clk_en`` high in every second core
cycle, and the tile gates its own core clock with it. ``axi_clk`` is a generated
clock with edges 1, 2 and 5 of ``clk``, and both domains hang on one tree. Paths
between them are synchronous and timed, without synchronizers. A signal from the
core to the AXI slave is held until the AXI side has taken it, because a
one-cycle core pulse can fall between two ``axi_clk`` edges.

Each reset port is synchronized by two flops on ``clk``, for assertion as well as
release, so no register sees an asynchronous edge. All other registers use
synchronous reset, because no ASAP7 scan flop has an asynchronous reset. The
top registers the synchronized core reset once more beside each partition, so
no reset wire crosses the tile in one cycle, and the partitions take it as a
synchronous input and register it at their pin. The AXI slave's reset is held for two ``axi_clk`` edges after
the synchronized release. The AXI ready outputs are gated off while either reset
applies, and the valid outputs while the AXI reset applies. The gates change only
on ``axi_clk`` edges, so every AXI output can be timed over a whole ``axi_clk``
cycle, except that an AXI reset closes them at once, so the port is quiet even
when ``axi_clk_en`` is low. In functional mode only ``axi_clk_en`` opens the clock
gate, so the AXI domain never sees a 678 ps cycle.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 and only
``clk`` runs, at 10 ns.

Floorplan
---------

The tile is a rectangle, wider east-west. ``nnp_desc`` stands in the middle at
full height, with two lanes west of it and two east, one above the other. The
lanes are placed R0, MX, MY and R180, so every lane's pin edge faces
``nnp_desc`` with its descriptor and gradient pins near the tile's middle row.
Each lane has its own descriptor port set on ``nnp_desc``, so every bit crosses a
12 um channel at right angles. Channels between the partitions are 12 um, with 12
um strips along the north, south and west edges. The multicast bus runs north to
south in the two vertical channels, with its first stage in the north strip and
its second in the south strip, so no multicast wire runs over ``nnp_desc``.

The outlines, the macro and pin placement and the power grid are derived in
:doc:`floorplan`.

Power
-----

M8 and M9 carry the tile grid, M7 joins it to the partitions' M6 straps, the
partitions route signals on M1 to M6 and the top on M1 to M7. The static drop
budget of 2.5% a rail is shared as 0.7% inside each partition and 1.8% in the
top grid, because the drops add. Macros are counted at 4 mW for each 256x128,
2.5 mW for each 64x256 and 1.5 mW for the others.

Timing budgets
--------------

At SS with 5% OCV, 20 ps setup uncertainty and the SRAM derate:

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - weight read, one cycle
     - SRAM access 240 ps, pre-mux, bank select and up to 250 um of wire about
       300 ps, setup and skew about 80 ps
   * - column accumulate, one cycle
     - the 48-bit adder and its register only; product alignment is pipelined
       ahead of it
   * - partition crossing, one cycle
     - register to register across a 12 um channel, about 150 um of wire
   * - multicast hop
     - 360 um stage to stage in a vertical channel, with repeaters about every
       150 um
   * - derivative row
     - registers at every SRAM input and on its read data, so the wires across
       the die run register to register; add and clamp in one stage, with
       forwarding over the four cycles to the macros

The SRAMs are clocked ahead of the flops that drive them, which gives the read
path the same lead and covers most of their 50 ps input hold. The lead shrinks
from about 50 ps at SS to about 29 ps at FF, so one delay cell on each SRAM input
net is planned as well. The first multicast stage's inputs are hold-critical and
get delay cells next to the flops.

The B0 stepping raises the hold uncertainty from 5 to 10 ps and cuts the data
transition limit from 150 to 110 ps, with the clock tree, macros, outlines and
pins frozen and at most 3% of each level's instances touched. So A0 repairs hold
to about 12 ps at FF in each block and slew with margin below 110 ps, and the
paths and nets inside the B0 step are counted before A0 is frozen.

The B0 change is a script on each level's routed A0 database (``eco/b0.tcl``,
``make eco``), with B0's two figures added to every mode's constraints
(``constraints/b0.sdc``). A net above 110 ps first gets its driver one size
up, which needs no new cell. Only a driver that is already at its largest gets
a buffer, because inserted buffers on the lane's column paths cost up to 50 ps
of setup in a trial. Hold is repaired only below a 3 ps margin at FF. New and
resized cells alone move in legalization, their nets are routed again, and the
stage stops if more than 3% of the level's instances changed. Each level's B0
sign-off configuration (``signoff/NAME_b0.toml``) compares the result with the
A0 database in its ``[frozen]`` table.

Test
----

Every level has eight scan chains, and the tile threads its chains through the
top, ``nnp_desc`` and the four lanes. ASAP7's SDFH flop has only QN, so the chains
invert. No chain ends on a synchronizer's first stage. The AXI clock gate is an
ICG cell whose test enable is ``scan_en``.
