Top hold cells, routed extraction and the east channels
=======================================================

The top's B0 database of cfc3e48 missed two of the project's own targets: hold
cells were 11.88% of cell area against 7%, and the east channels were
12.018 um. This record covers the layout of f01637f, which meets both. All
runs used ``nnp_desc``'s views from its clock tree stage, so figures through
``nnp_desc`` are estimates.

Hold delay that no path needed
------------------------------

Every port input of the top needs about 60 ps of hold delay at FF. The input
delay counts from the mean clock arrival at a reference register, the capture
register's clock arrives late with the 5% late derate on about 430 ps of
latency, and an input path shares no clock path with it to credit. On
``mcast_in_data[5]`` sign-off read::

   clock network delay at the reference register (early)   390.6 ps
   clock network delay at u_mcast.north_data[5] (late)      434.9 ps
   hold slack with six delay cells (110 ps)                   50.6 ps

The clock tree stage, global route and the routed repair each padded hold to
the 12 ps margin on their own wires and clock, and none took back what an
earlier stage had added. On the A0 layout of aa0314a the worst hold paths of
2,326 endpoints carried 109.6 ns of hold-cell delay, of which 61.4 ns lay above
the margin (24.2 ns on the multicast inputs alone). The hold repair also pads ends
that already meet the margin, and so the stages together placed 5,633 hold
cells.

The routed repair now ends with one round that removes, for each endpoint, the
hold buffers whose fanout reaches that endpoint alone, largest delay first,
while the endpoint's FF hold slack less the removed delay stays above the
12 ps margin. A first version took each buffer's delay from the rise edge of
its worst path. It removed 2,577 buffers and left hold at +1.9 ps, because the
fall delays of the HB cells are longer. It now takes the larger of the two.

Extraction of the routed wires
------------------------------

A layout with the east lanes one 48 nm step nearer and the trim routed with
three markers (M4 end-of-line spacing at ``nnp_desc``'s west pins). The detailed
route stage now routes the nets of up to 20 markers again from scratch, which
left none. The flow then read setup at +5.5 ps and sign-off at -7.6 ps::

   fail setup/func/SS: -0.007648 ns (at least 0), u_desc/force_data[65] to u_force_out.in_data[65]$_DFFE_PP_/D;
        3 of 13142 endpoints miss

The flow's timer on sign-off's own SPEF of that layout read -7.8 ps on the same
path, so the whole difference lay in the extraction. Sign-off extracts in
OpenROAD with the kit's rules, and the layout tool's extractor reads the long
channel wires faster. The top's routed repair and its ECO now write the layout
as DEF after each round and extract it in OpenROAD with the same rules and via
resistances. The flow then read -4.8 ps on that path, and sign-off's figures
followed the flow's from there on (+10.6 ps against +10.9 ps).

The failing path ran through eleven buffers between ``nnp_desc``'s pin and the
force output register, four of them in series on nets of 1.6 to 2.6 fF, left by
slew repair on earlier wires. The repair on routed wires only resizes, so a
last step on each path short of the setup margin removes a buffer that is the
only load of another buffer and no stronger than it: 20 were removed, and setup
came to +10.6 ps in the flow. A repair round after the trim instead padded hold
on 3,915 nets again and took setup to +1.7 ps, so it was dropped.

B0 ECO
------

With the new extraction the ECO's aim of 85 ps, which had made up for the old
extraction, changed 2.83% of the instances and lost 50 ps of setup. It now aims
at 105 ps. The list of long nets that an earlier sign-off had read slow was
stale on the new layout, and routing its 70 nets again on M6 and M7 moved a
clock net, whose leaf buffers then read 95.8 ps against the 90 ps clock limit.
The list is gone. The ECO now routes on M6 and M7 only the nets that still miss
behind a driver at its largest size (4 nets), and leaves frozen clock cells
alone. Its hold repair pads only the ends that miss: with the trimmed A0 the
default padding had added 2,130 buffers for 7 ends.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (cfc3e48)
     - after (f01637f)
   * - A0 setup, sign-off
     - +4.3 ps
     - +10.9 ps
   * - A0 hold, sign-off
     - passes
     - +11.4 ps
   * - B0 setup, sign-off
     - +4.0 ps
     - +10.9 ps
   * - B0 hold, sign-off
     - +1.9 ps
     - +6.5 ps
   * - B0 electrical, sign-off
     - passes (worst 103.1 ps)
     - passes
   * - B0 instances changed
     - 533 (1.95%)
     - 0.26%
   * - hold cells, share of cell area (A0, B0)
     - 11.98%, 11.88%
     - 6.81%, 6.81%
   * - east channels
     - 12.018 um
     - 11.970 um

The sign-off figures come from ``signoff run signoff/nnp_tile.toml --only
slack,electrical`` and ``signoff run signoff/nnp_tile_b0.toml --only
slack,electrical,frozen``, and the hold-cell shares from the targets check's
count on each DEF. The whole sign-off runs of this layout are recorded in
"First sign-off runs of the top".

Not done: the lane and ``nnp_desc`` keep the layout tool's extraction and get
no trim, since the lane signs off as it is and ``nnp_desc`` does not route
clean. The flow still reads hold about 5 ps worse than sign-off at the top
(+6.7 ps against +11.4 ps at A0), which is not traced.
