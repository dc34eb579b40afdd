Content stamps of the flow stages
=================================

The flow builds the block in eleven steps: synthesis, the eight layout stages (``1_floorplan`` to
``8_finish``), the GDS merge and the constraint check of the placed design. Each step used to
depend on the dates of its files, so a ``touch`` or a save of an unchanged file redid the step
that reads it and every step after it. A fresh checkout redid all eleven, 7.5 minutes at four
threads (run ``stamps-full`` below).

Each step now depends on a digest file of its inputs instead. Before the step is considered,
make writes the sha256 of every input file and the value of every setting that changes the
result into ``NAME.inputs.new``, compares it with ``NAME.inputs`` using ``cmp`` and replaces the
old file only when they differ. The step itself depends on ``NAME.inputs`` alone. Its date
therefore moves only when the content of an input moves, and a touched file redoes nothing. The
digest files of the layout are kept in ``$(LAYOUT_DIR)/inputs`` and that of synthesis in
``$(SYNTH_DIR)/synth.inputs``. A step whose digest file was replaced prints a line such as::

    inputs: build/stamps/layout/inputs/4_place.inputs changed

Inputs of each step
-------------------

Every layout stage also reads ``flow/settings.tcl`` and its own script, and records
``FLOW_HOME``, ``LAYOUT_SDC`` and ``LAYOUT_THREADS``, because the thread count can change a
placement.

.. list-table::
   :header-rows: 1

   * - Step
     - Files besides the settings and the script
     - Settings besides the common ones
   * - synthesis
     - ``rtl/*.sv``, ``constraints/*.sdc``, the synthesis script
     - ``FLOW_HOME`` only
   * - ``1_floorplan``
     - ``$(LAYOUT_NETLIST)``, ``constraints/*.sdc``
     -
   * - ``2_pdn``, ``3_scan_swap``
     - the previous stage's database
     -
   * - ``4_place``, ``5_scan_stitch``, ``6_cts``
     - the previous stage's database, ``constraints/*.sdc``
     -
   * - ``7_route``
     - ``6_cts.odb``, ``constraints/*.sdc``
     - ``ROUTE_SETUP_LIMIT``
   * - ``8_finish``
     - ``7_route.odb``, ``scan_chains.txt``
     -
   * - merge_gds
     - ``tsf_final.def``, ``flow/merge_gds.py``
     - ``FLOW_HOME`` only
   * - constraint check
     - ``5_place.odb``, ``constraints/*.sdc``, ``flow/check_constraints.tcl``
     - ``LAYOUT_MODES``

A stage is one line of ``tools/layout.mk``. To add ``9_eco`` between routing and the finish,
you add its line and point the finish at its database::

    $(eval $(call layout_stage,9_eco,$(LAYOUT_DIR)/9_eco.odb,$(LAYOUT_DIR)/7_route.odb $(LAYOUT_SDC_FILES)))
    $(eval $(call layout_stage,8_finish,$(LAYOUT_FINAL),$(LAYOUT_DIR)/9_eco.odb $(LAYOUT_DIR)/scan_chains.txt))

This was tried in a scratch clone with a ``9_eco`` script that reads and writes the routed
database (run ``stamps-eco``). Only ``9_eco`` and ``8_finish`` ran, in 3.8 s. The scratch stage
was removed afterwards and is not committed.

Runs
----

Every run used ``LAYOUT_DIR=build/stamps/layout``, ``SYNTH_DIR=build/stamps/synth``,
``LAYOUT_NETLIST=build/stamps/synth/tsf.v`` and ``LAYOUT_THREADS=4`` on the make command line,
on commit ``aa40ee0``. ``stamps-full`` and ``stamps-again`` ran in the main work tree, whose
flow, constraints and RTL matched that commit at the time. The others ran in a scratch clone of
the same commit with ``build/`` linked to the same folder, so every source file in it was newer
than the results.

.. list-table::
   :header-rows: 1

   * - Run
     - Command and change
     - Steps run
     - Wall time
   * - ``stamps-full``
     - ``make place gds`` on an empty ``build/stamps``
     - all eleven
     - 7 min 36 s
   * - ``stamps-again``
     - the same again, then with ``-j4``
     - none, nothing printed
     - 0.70 s, 0.64 s
   * - ``stamps-checkout``
     - ``make place gds`` in the fresh clone
     - none, nothing printed
     - 0.71 s
   * - ``stamps-touch``
     - ``touch`` of 58 files (RTL, SDC, flow scripts, synthesis script, netlist, databases,
       DEFs, netlists, chain file), then ``make -j4 place gds``
     - none, nothing printed
     - 0.64 s
   * - ``stamps-comment``
     - a comment line changed in ``flow/4_place.tcl``, ``make -j4 gds``
     - ``4_place``
     - 14.5 s
   * - ``stamps-property``
     - a block property written before ``write_db`` in ``flow/4_place.tcl``, ``make -j4 gds``,
       then ``make place``
     - ``4_place`` to ``8_finish``, then the constraint check
     - 7 min 40 s, 4.6 s
   * - ``stamps-eco``
     - the ``9_eco`` stage above, ``make -j4 gds``
     - ``9_eco``, ``8_finish``
     - 3.8 s
   * - ``stamps-revert``
     - ``flow/4_place.tcl`` and ``flow/8_finish.tcl`` restored, ``make place gds``
     - ``4_place`` to ``8_finish``, the constraint check
     - 7 min 27 s
   * - ``stamps-settled``
     - ``make place gds`` once more
     - none, nothing printed
     - 0.81 s

In ``stamps-full`` synthesis took 13 s (digest file at 12:43:14.9, netlist at 12:43:28.0), and
the stages reported::

    layout: 1_floorplan took 1 s
    layout: 2_pdn took 1 s
    layout: 3_scan_swap took 1 s
    layout: 4_place took 16 s
    layout: 5_scan_stitch took 18 s
    layout: 6_cts took 137 s
    layout: 7_route took 242 s
    layout: 8_finish took 1 s
    layout: merge_gds took 19 s

Hashing the inputs of the whole chain, about 460 MB of databases, DEF and netlist in
``build/stamps``, takes most of the 0.6 s to 0.8 s of the runs with nothing to do
(``stamps-again``, ``stamps-checkout``, ``stamps-touch``, ``stamps-settled``).

In ``stamps-comment`` the new placement database was byte for byte the old one (checked with
``cmp``), so the digest file of ``5_scan_stitch`` did not change and no later stage ran. This
is the expected result of a comment edit. ``stamps-property`` writes a block property
(``scratch_edit``) into the database without moving a cell, to see the whole chain after the
edited stage. Its DEF came out identical, so the GDS
merge did not run either. In both runs synthesis and stages 1 to 3 were not run. Restoring the
scripts in ``stamps-revert`` ran the same stages again, because a digest file holds only the
latest inputs. Its DEF again equalled that of ``stamps-full``, so the GDS merge did not run.

Before and after
----------------

The date rules were measured with a dry run (``make -n place gds``) of the previous commit
``8892173`` in a fresh clone on the same results (run ``stamps-before``).

.. list-table::
   :header-rows: 1

   * - Event
     - Date rules
     - Content stamps
   * - Fresh checkout of an unchanged commit
     - synthesis, the eight stages, the GDS merge and the constraint check (``stamps-before``)
     - nothing (``stamps-checkout``)
   * - ``touch`` of every input
     - every step, by the rules (not run)
     - nothing (``stamps-touch``)
   * - Comment line in ``flow/4_place.tcl``
     - ``4_place`` and every later step, by the rules (not run)
     - ``4_place`` (``stamps-comment``)

Clean clone
-----------

The steps of ``make ci`` that build the layout were run in a new clone of ``main`` at
``81c1cc9``, with ``build/`` linked to ``/var/cache/tsf-stamps-ci`` and empty, each step as its
own make call with ``LAYOUT_THREADS=4`` (run ``stamps-ci``).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make place``
     - passed, synthesis 11.4 s, then the five stages and the constraint check
     - 43 s
   * - ``make check-floorplan``
     - passed, ``Floorplan check: all checks passed``
     - 1 s
   * - ``make check-floorplan-bad``
     - passed, both checks failed on their faulty inputs as they must
     - 3 s
   * - ``make place`` again
     - passed, nothing run
     - 0 s

Failures
--------

A stage that fails keeps its new digest file but writes no newer result, so the next ``make``
runs it again. This holds because the stage scripts write their databases last, after their
own checks. The exception is ``7_route``, which extracts the wires and reports timing after it
writes ``7_route.odb``. A failure there leaves the stage counted as done, as the date rules did. A scratch ``9_eco`` script that stops with an error ran and failed in two make
calls in a row (``layout: FAIL in 9_eco``, make exit 2 both times). A missing input stops make
before any step runs::

    make: *** No rule to make target 'build/stamps/synth/missing.v', needed by 'build/stamps/layout/inputs/1_floorplan.inputs'.  Stop.

Not covered
-----------

The process kit's libraries and LEF under ``FLOW_HOME``, the constraint helper that synthesis
reads from the sign-off installation, and the tool versions are not hashed. Only the
``FLOW_HOME`` path is recorded, so an update of the kit or of a tool in place needs the digest
files to be removed (``rm -r $(LAYOUT_DIR)/inputs $(SYNTH_DIR)/synth.inputs``).

``make -n`` cannot compute a digest without running it, and so lists every step as to be run.
A ``touch`` of a digest file itself reruns its step.

The placed and routed pictures, the equivalence check, the early sign-off and the own checks
keep their date rules or always run, because they are checks or write into ``doc/``.

No run had two layout steps side by side. The ``-j4`` runs above rebuilt a single chain of
stages, to keep within four threads, while ``make -j place gds`` would run the constraint check
beside ``6_cts``. Those two steps write different files.
