Interface of the tile
=====================

The tile ``nnp_tile`` takes one center atom with its neighbor records on the atom
stream, and returns one energy beat and one force beat for every stored record on
the force stream. Software loads the network weights and the symmetry-function
parameters over AXI4-Lite. This page gives what is seen at the ports and in the
registers. The arithmetic behind the results is in :doc:`numerics`.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``clk``
     - in
     - core clock, 678 ps
   * - ``axi_clk_en``
     - in
     - high in every second ``clk`` cycle, sampled on ``clk``. The tile gates
       ``clk`` with it to make ``axi_clk`` (1,356 ps), which clocks the AXI4-Lite
       port.
   * - ``rst_n``
     - in
     - core reset, asynchronous, active low
   * - ``axi_rst_n``
     - in
     - AXI reset, asynchronous, active low
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, out
     - eight scan chains. ``scan_en`` is 0 in functional mode.

Both resets are synchronized inside the tile, so a glitch-free synchronous copy
reaches every register. Assertion and release each take effect in the top's
registers and at the ports two or three ``clk`` cycles after the port changes.
The AXI ready outputs follow a core reset's assertion at the next ``axi_clk``
edge, so up to one ``clk`` cycle later while ``axi_clk_en`` runs.
The core reset reaches the registers of ``nnp_desc`` and the lanes two cycles
later, through a register stage beside each partition and the partition's own pin
register. All registers outside the synchronizers use synchronous reset.

Only ``axi_clk_en`` opens the AXI clock gate in functional mode. ``scan_en`` opens
it in scan shift.

Atom input
----------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``atom_valid``
     - in
     - a beat is offered
   * - ``atom_ready``
     - out
     - the tile takes the beat in this cycle if ``atom_valid`` is high
   * - ``atom_first``
     - in
     - the beat is an atom header
   * - ``atom_data[255:0]``
     - in
     - header or four neighbor records

A beat is transferred in a cycle in which ``atom_valid`` and ``atom_ready`` are
both high. An atom is one header beat followed by ``ceil(n / 4)`` record beats,
where ``n`` is the header's record count.

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - tag, returned in the energy beat
   * - 21:16
     - record count ``n``, 0 to 63
   * - 23:22
     - element of the center atom, selects the network
   * - 255:24
     - ignored

Record ``r`` of the atom is in record beat ``r / 4`` at bits
``64 * (r % 4) + 63 : 64 * (r % 4)``. Slots of the last beat beyond ``n`` are
ignored.

.. list-table:: Neighbor record
   :header-rows: 1

   * - bits
     - field
   * - 17:0
     - ``dx``, signed, LSB 2^-12 Å, neighbor position less center position
   * - 35:18
     - ``dy``, same format
   * - 53:36
     - ``dz``, same format
   * - 55:54
     - element of the neighbor
   * - 63:56
     - ignored

The first 32 records are stored. Records 33 to 63 are taken from the stream and
dropped, and the energy beat then carries ``overflow_total``.

Framing rules:

* A beat without ``atom_first`` that arrives while a header is expected is
  dropped. After a core reset the tile therefore waits for the next header.
* A beat with ``atom_first`` that arrives while records are still expected ends
  the unfinished atom, which is dropped without output, and starts a new one.
* ``atom_ready`` is low while the core reset is asserted. After the release it
  can first be high in the cycle that starts with the third rising edge of
  ``clk`` at which ``rst_n`` is high.
* ``CTRL.HOLD`` takes effect at an atom boundary. While it is 1, the tile still
  takes the record beats of an atom whose header it has taken, as the header's
  count gives them, and then holds ``atom_ready`` low until ``HOLD`` is cleared.
  No header is taken at an atom boundary after the response to the write that
  sets ``HOLD`` is offered. A header that arrives while records are still expected is taken and
  starts a new atom.
* An atom whose records have been partly or wholly taken when the core reset is
  asserted is lost, and no output is produced for it.

Force output
------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``force_valid``
     - out
     - a beat is offered
   * - ``force_ready``
     - in
     - the receiver takes the beat in this cycle if ``force_valid`` is high
   * - ``force_first``
     - out
     - the beat is an energy beat
   * - ``force_data[127:0]``
     - out
     - energy or force

Each atom gives one energy beat and then one force beat for every stored record,
``min(n, 32)`` beats, in record order. A record outside the radial cutoff gets a
zero force. Atoms leave in the order in which their headers arrived. Once
``force_valid`` is high, the beat and ``force_first`` are held until taken.

.. list-table:: Energy beat
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - energy, signed, LSB 2^-16 eV
   * - 47:32
     - tag from the header
   * - 53:48
     - stored record count, ``min(n, 32)``
   * - 54
     - ``overflow_total``: ``n`` was over 32
   * - 55
     - ``overflow_angular``: more than 20 stored records were inside the angular
       cutoff
   * - 57:56
     - element of the center atom
   * - 127:58
     - zero

.. list-table:: Force beat
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - ``Fx``, signed, LSB 2^-16 eV/Å
   * - 63:32
     - ``Fy``
   * - 95:64
     - ``Fz``
   * - 101:96
     - record index, 0 to 31
   * - 127:102
     - zero

The force of a record is minus the derivative of the atom's energy with respect
to that neighbor's position. The force on the center atom is minus the sum of the
record forces, and is left to the receiver.

Multicast bus
-------------

``mcast_in_valid`` and ``mcast_in_data[511:0]`` enter on the north edge and
appear on ``mcast_out_valid`` and ``mcast_out_data[511:0]`` on the south edge
exactly two ``clk`` cycles later. The two stages are not reset by either reset,
and ``CTRL.HOLD`` does not stop them. The tile does not read the bus.

AXI4-Lite port
--------------

The port is clocked by ``axi_clk`` and reset by ``axi_rst_n``. Addresses are 20
bits and data 32 bits. ``AWPROT`` and ``ARPROT`` are not present.

.. list-table::
   :header-rows: 1

   * - channel
     - ports
   * - write address
     - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[19:0]``
   * - write data
     - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
   * - write response
     - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
   * - read address
     - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[19:0]``
   * - read data
     - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``

The slave serves one access at a time. A write needs both its address and its
data, and the slave takes them in the same cycle. When a write and a read are
both waiting, the write is served first, so a read of an address that is written
at the same time returns the new value. The slave chooses at an ``axi_clk`` edge
at which it is free and no reset holds its readies low: a write if AW and W are
both valid, else a read. Every output of the port changes only just after an
``axi_clk`` edge, except that an AXI reset closes the port at any ``clk`` edge.
Responses are OKAY (0), SLVERR (2) or DECERR (3). Address bits 1:0 are ignored.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x00000
     - ``ID``
     - RO
     - 0x4E4E5001
     - fixed identifier
   * - 0x00004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``HOLD``: stop taking atoms
   * - 0x00008
     - ``STATUS``
     - RO
     -
     - bit 0 ``IDLE``, bit 1 ``HOLD``, bits 15:8 the lane column count
   * - 0x0000C
     - ``ATOMS``
     - RO
     - 0
     - energy beats taken by the receiver since the core reset, modulo 2^32
   * - 0x00100 to 0x001FF
     - ``PARAM``
     - RW
     - 0
     - symmetry-function parameters, see below
   * - 0x10000 to 0x1BFFF
     - ``WEIGHT``
     - WO
     -
     - network weights, see below

Any other address answers DECERR, whatever the strobe, and a read of it returns
0. A write with ``s_axi_wstrb`` other than 0xF, or a write to ``ID``, ``STATUS``
or ``ATOMS``, answers SLVERR and changes nothing. Other bits of ``CTRL`` and
``STATUS`` read 0, and writes to them have no effect. ``IDLE`` is 1
when ``HOLD`` is 1 and no atom is in the tile, from its first beat in the input
register to its last force beat on the port. With ``HOLD`` set, a read taken
eight or more ``clk`` cycles after the last force beat sees ``IDLE`` = 1.

``PARAM`` and ``WEIGHT`` writes are taken only while ``IDLE`` is 1. At other times
they answer SLVERR and change nothing. So an atom never sees two sets of weights
or parameters. To load a network, software sets ``HOLD``, polls ``STATUS`` until
``IDLE`` is 1, writes, and clears ``HOLD``. Reads of ``PARAM`` are served at any
time. Reads of ``WEIGHT`` answer SLVERR with data 0.

.. list-table:: Parameters
   :header-rows: 1

   * - address
     - bits
     - name
     - format
   * - 0x00100
     - 15:0
     - ``INV_RC2``
     - 1 / Rc^2, LSB 2^-20 Å^-2
   * - 0x00104
     - 19:0
     - ``INV_RCA2``
     - 1 / Rca^2, LSB 2^-20 Å^-2
   * - 0x00140 + 4k, k = 0 to 11
     - 15:0, 31:16
     - ``RAD_ETA[k]``, ``RAD_RS[k]``
     - LSB 2^-12 Å^-2, LSB 2^-12 Å
   * - 0x00180 + 4a, a = 0, 1
     - 15:0
     - ``ANG_ETA[a]``
     - LSB 2^-12 Å^-2

Unused bits and unused addresses in the ``PARAM`` range read 0 and take writes
with no effect.

The weight store holds 1,536 words of 256 bits in every lane, the same in all
four. Word ``w`` half ``h`` (0 for bits 127:0, 1 for bits 255:128) quarter ``q``
is at ``0x10000 + 32 w + 16 h + 4 q``. A write to quarters 0 to 2 fills a 128-bit
staging register. A write to quarter 3 commits the staging register, with this
write's data as bits 127:96, to half ``h`` of word ``w`` in all four lanes.
Quarters left unwritten since the last commit are zero. The packing of the
networks into words is in :doc:`numerics`.

Resets
~~~~~~

A core reset alone (``rst_n``):

* Clears every core register, ``CTRL``, ``ATOMS`` and the parameters. Weights
  stay in the SRAMs.
* Drops every atom in the tile. ``force_valid`` is low during the reset.
* Holds ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` low from the
  first ``axi_clk`` edge at which the reset has reached the top's registers, so
  no access is taken after that edge. An access taken at or before that edge and
  not yet answered is answered SLVERR and has no effect if it had not completed.
  An access that the core finished before the reset reached it has taken effect,
  and is answered OKAY or SLVERR.
* Clears the weight staging register. Software rewrites an interrupted group from
  quarter 0.
* Leaves the multicast stages running.

An AXI reset alone (``axi_rst_n``):

* Clears the AXI slave. An access in progress is abandoned with no response. A
  write whose last data had already been taken has taken effect, and any other
  has not.
* Clears the weight staging register.
* Holds the AXI ready and valid outputs low until two ``axi_clk`` edges after the
  synchronized release, and the core ignores the slave during that time. If
  ``axi_clk_en`` is low during the reset, the outputs stay low until the edges
  come.
* Leaves atom traffic, ``CTRL`` and the parameters as they are.

Ports in reset take no transfer: ``atom_ready`` is low whenever the logic behind
it is in reset, and the AXI ready outputs are low as the two lists above give.

Partition ports
---------------

The top connects the partitions as below. Every partition port is registered next
to its pin on both sides, so each crossing is one register-to-register path.
The atom, force, descriptor and gradient crossings use credits. A sender spends one credit for each beat and gets
one back for each one-cycle pulse on the ready port. A sender starts with the
receiver's buffer depth in credits, except on the atom crossing.

The top leaves a core reset two cycles before ``nnp_desc`` does, so on the atom
crossing the top starts with no credits. ``nnp_desc`` sends two pulses on
``atom_ready`` once its own reset is released, and the top never sends a beat into
a partition that is still in reset. The top ignores ``atom_ready`` in the two
cycles after each cycle of its own reset, because a pulse in those cycles was sent
before the reset reached ``nnp_desc`` and its beat has been dropped.

``nnp_lane``:

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - clock; synchronous reset from the top, active low. ``desc_valid`` is
       taken from the second rising edge of ``clk`` at which ``rst_n`` is high.
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, out
     - scan
   * - ``desc_valid``, ``desc_data[1023:0]``, ``desc_element[1:0]``
     - in
     - one descriptor word, 64 BF16 values, descriptor ``i`` at bits
       ``16 i + 15 : 16 i``
   * - ``desc_ready``
     - out
     - credit return; the lane buffers one word
   * - ``grad_valid``, ``grad_data[255:0]``, ``grad_last``
     - out
     - five beats an atom: beats 0 to 3 carry the gradients of descriptors
       ``16 b`` to ``16 b + 15`` at bits ``16 (i % 16) + 15 : 16 (i % 16)``, beat 4
       carries the energy at bits 31:0 and zero in bits 255:32, with
       ``grad_last`` high
   * - ``grad_ready``
     - in
     - credit return; ``nnp_desc`` buffers two beats a lane
   * - ``wt_wr_valid``, ``wt_wr_addr[11:0]``, ``wt_wr_data[127:0]``
     - in
     - weight write: bits 11:8 the SRAM (``2 * bank + half``), bits 7:0 the row.
       The top sends writes only while the tile is idle, through one register
       stage of its own for each lane.

``nnp_desc``:

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``clk``, ``rst_n``, scan
     - in
     - as for the lane
   * - ``atom_valid``, ``atom_first``, ``atom_data[255:0]``
     - in
     - atom beats from the top's input register
   * - ``atom_ready``
     - out
     - credit return; ``nnp_desc`` buffers two beats and returns both credits
       after its own reset
   * - ``force_valid``, ``force_first``, ``force_data[127:0]``
     - out
     - force beats to the top's output register
   * - ``force_ready``
     - in
     - credit return; the top buffers two beats
   * - ``par_wr_valid``, ``par_addr[5:0]``, ``par_wr_data[31:0]``
     - in
     - parameter write, word address ``(byte address - 0x100) / 4``
   * - ``par_rd_data[31:0]``
     - out
     - the parameter at ``par_addr`` two cycles earlier
   * - ``idle``
     - out
     - no atom in the partition, registered
   * - ``desc0_*`` to ``desc3_*``
     - out, in
     - descriptor ports to lanes 0 to 3, as the lane's ``desc_*``
   * - ``grad0_*`` to ``grad3_*``
     - in, out
     - gradient ports from lanes 0 to 3, as the lane's ``grad_*``

``nnp_desc`` sends descriptor words to lanes 0, 1, 2, 3, 0, ... in strict rotation
and takes gradient streams in the same rotation, so atoms stay in order.
