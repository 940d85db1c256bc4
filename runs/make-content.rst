Rebuilds by content
===================

The Makefile redoes a stage when the content of its inputs changes, not their
dates. Before this change every rule listed its scripts, settings, constraints
and the previous database as prerequisites, so a touched file or a fresh
checkout rebuilt everything after it, and an edit of a shared script such as
``flow/pdn.tcl`` rebuilt every level from that stage on, which for
``nnp_desc`` is over an hour.

Scheme
------

* Every file that the Makefile builds (netlist, layout databases, views, GDS,
  the B0 database, the placement report and picture) depends on a stamp beside
  it, named after it with ``.inputs`` appended. The rule's former prerequisites
  now belong to the stamp.
* The stamp holds a SHA-256 of each input and the words that enter the command
  without being files (``STAMP_WORDS``). These are the library list, the black
  boxes and the leakage price for synthesis, and the LEF and GDS lists for the
  GDS merge. ``scripts/stamp.py`` rewrites the stamp only when this text
  changes, so make compares the stamp's date with the target's.
* The stamp is updated while make expands its recipe, after its inputs are
  made. A database rebuilt with the same bytes therefore leaves the next
  stage's stamp as it was, and that stage does not run.
* The recipe line carries the ``+`` prefix, so under ``make -n`` the stamp is
  still updated and its date read again instead of taken as new. If the
  checksums cannot be taken, the recipe becomes ``false`` and make stops.

A stamp of the lane's power grid stage looks like this (sums shortened)::

   c1e808f94ed895861869  build/nnp_lane/2_pins.odb
   2bbe1a3962388ee5c030  flow/pdn.tcl
   21b29a14bc533660ecab  flow/nnp_lane/pdn.tcl
   22553a263c5260f38344  flow/common.tcl
   9ed2ac0b1cba52dc1a56  flow/platform.tcl
   e10d26327283ea8c45ad  flow/nnp_lane/settings.tcl
   792b1b1209c7578cd329  constraints/nnp_lane.func.sdc
   words

Targets, variables and commands are as before, and a clean build folder still
builds everything, which is what CI and ``make signoff`` start from.

Runs
----

The runs below were made on the lane and the top in an empty build folder,
with ``SYNTH_THREADS=2`` and ``ROUTE_THREADS=2``. ``T`` stands for the lane's
full set of targets, ``route gds abstract picture report eco eco-gds``, which
has 20 recipes. The top's floorplan needs both partitions' views. The lane's
came from this build. The ``nnp_desc`` databases through the clock tree and its
views were copied from an earlier build and accepted with
``make -t abstract LEVEL=nnp_desc``, which writes the stamps and touches the
files without running a stage. The old Makefile was run from a copy of it
(``make -f``) on the same build folder, only with ``-n``. Before the comment
change, ``make -t`` with the old Makefile made its dates agree.

.. list-table::
   :header-rows: 1

   * - case
     - old Makefile, ``make -n``
     - new Makefile
   * - empty build folder, ``make scan`` then ``make T``, lane
     - (not run)
     - all 20 recipes, 6 s and 3 min 48 s
   * - empty build folder, ``make scan LEVEL=nnp_tile``
     - (not run)
     - synthesis and 4 stages, 9.5 s
   * - ``touch`` of every source, script and constraint, then ``make -n T``
     - 22 command lines, all 20 recipes
     - no command
   * - same, ``make -n scan LEVEL=nnp_tile``
     - synthesis and 4 stages
     - no command of its own
   * - comment label changed in ``flow/pdn.tcl`` and set back, ``make T``
     - 18 command lines, the power grid and the 16 recipes after it
     - the power grid stage only, whose database came out identical
   * - tap distance 25 changed to 24 in ``flow/pdn.tcl``, ``make T``
     - (not run)
     - the power grid and the 16 recipes after it, 4 min 42 s
   * - the same line set back to 25, ``make T``
     - (not run)
     - the same 17 recipes, 4 min 4 s
   * - comment label changed in ``flow/nnp_tile/settings.tcl``
     - (not run)
     - the top's floorplan, pins, power grid and scan stages, 10.4 s, and
       nothing of the lane or ``nnp_desc``

After the touch, ``make T LEVEL=nnp_lane`` ran nothing::

   make: Nothing to be done for 'route'.
   make: Nothing to be done for 'gds'.
   make: Nothing to be done for 'abstract'.

A call with nothing to do still takes every checksum. It took 4.1 s for the
lane's ``T`` and 4.2 s for ``make abstract LEVEL=nnp_desc``, whose databases
through the clock tree are about 1 GB.

With the tap distance at 24, 13 of the lane's 16 databases and views changed.
The floorplan, the pins and the LEF did not. Once it was set back, every
database and view matched the clean build's checksums, so the stages are
reproducible, which the scheme relies on. The top's four databases were also
identical after its settings change and after the revert. On the comment
change in ``flow/pdn.tcl``, ``make scan LEVEL=nnp_tile`` also ran
``nnp_desc``'s power grid stage through the top's call of its partition. That
stage took 1.5 s, its database came out identical, and nothing after it ran,
where the old Makefile would have placed and routed ``nnp_desc`` again.

A change of the words alone is seen as well. ``make -n scan LEVEL=nnp_lane
SYNTH_LEAK_PRICE=0.6`` listed synthesis and nothing else.

A first version set ``STAMP_WORDS`` as an ordinary target variable. Make passes
such a variable on to the prerequisites, so ``make -n gds`` alone gave the
stamps of the lane's stages the GDS words and listed all eleven of them again.
The variable is now private. The stamps that the dry run had rewritten came
back to their former content, and ``make -t`` accepted the lane's databases
again. After that, ``make -n`` of every target on its own (``synth`` through
``eco-gds``) printed no command for the lane, nor for ``synth``, ``floorplan``
and ``scan`` of the top.

With the final Makefile the lane was built once more in an empty folder. The
20 recipes took 5.8 s and 3 min 37 s, and every database and view matched the
first build's checksums. ``make scan LEVEL=nnp_tile`` then ran nothing of the
top, although the lane's views were newer than the top's floorplan.

The failure path was seen once with a folder given as an input::

   make --eval='build/nnp_lane/4_scan.odb.inputs: build/nnp_lane' scan LEVEL=nnp_lane

It ended with ``IsADirectoryError`` and exit status 2, with and without
``-n``, and left the stamp and the database unchanged.

Limits
------

* ``make -n`` lists only the stages whose own inputs changed. Whether the
  stages after one of them run depends on the database that it writes, which a
  dry run cannot know. In the tap change, ``make -n T`` listed the power grid
  stage alone.
* ``make -n`` updates stamps as well. After ``make -n scan
  SYNTH_LEAK_PRICE=0.6``, a plain ``make scan`` redid synthesis once at the
  default price, although the netlist was built from it, and stopped there
  because the netlist came out the same.
* A build folder from before this change has no stamps, so its first run
  rebuilds every stage. ``make -t TARGET LEVEL=...`` accepts the files already
  built instead, and must only be used where they are known to match the
  sources.
* A GDS file carries the time it was written, so a rewritten partition GDS
  always redoes the top's GDS merge. Writing the GDS without time stamps would
  remove this.
* The commands themselves are not in the stamps. A change of a recipe in the
  Makefile or its include does not redo a stage, as before. Inputs that a rule
  does not list are not followed either. The report and view rules do not list
  ``flow/common.tcl``, the platform file or the level's settings, which their
  scripts read, and ``ROUTE_THREADS`` is read from the environment.
* The partitions' calls from ``nnp_desc`` and the top still show as ``make
  floorplan LEVEL=nnp_lane`` and ``make abstract LEVEL=...`` under ``make -n``,
  as before. They print nothing else when nothing changed.

Not run: ``nnp_desc`` beyond its power grid stage, the top beyond scan, a
parallel ``make -j``, ``make ci`` and ``make signoff``.
