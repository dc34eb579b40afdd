Proofs of the netlist patch
===========================

Design-review finding H4 of the compact-layout release plan: ``flow/eco/patch_netlist.py`` gave
each z3 miter 5,000 ms and counted a register, pin, port or reuse candidate whose miter was
undecided as changed. A proof that ran out of time on a loaded machine therefore gave another
patch and another DEF of releases 1.1 to 1.3, and a release run could fail for a cause outside
it. The records below are of commits ``1014b79`` (the tool) and ``e5499ef`` (the failing case)
on the branch ``h4-patch``.

What changed
------------

- Every miter must be decided: in the register sweep, in the reuse proofs of the candidate pairs
  and in the self-check. A miter that z3 answers ``unknown`` stops the patch with exit status 1
  and a message that names the pair and the limit, for example::

      patch_netlist: ERROR: proof undecided within the time limit of 20 ms: a pair of inner nets
      in the register sweep, new net w178 against start net w178 (1 of 1 miters of this step
      undecided; every proof must be decided, so that the patch does not depend on the
      machine's load)

  The name of the register, pin or port is given when the undecided miter is one of them. No
  patch is written. The verdict "the proof is undecided within N ms" is gone, and so are the
  report's undecided rows.
- The limit goes from 5,000 ms to 60,000 ms a miter (``--timeout-ms``, default ``TIMEOUT_MS``),
  about a hundred times the slowest proof measured below.
- z3's ``smt.random_seed`` and ``sat.random_seed`` are pinned at 0, ``smt.threads`` and
  ``sat.threads`` at 1 and ``parallel.enable`` at false, each z3's default, so the solver takes
  the same path under any load. A decided miter's answer (sat or unsat) is a fact about the two
  functions and cannot depend on the limit; only whether it is decided can.
- The tool times every miter (the time from one answer of z3 to the next, its parsing included)
  and logs the slowest one of each step with its pair and the number of miters; the report has a
  section ``Slowest proofs``. ``--proof-times FILE`` writes the time, answer and pair of every
  miter.

The answers and the patches did not change: all three patches below are byte-identical to the
signed-off ones.

How the proofs are used
-----------------------

Three steps prove miters, each in batches of 48 in one z3 process, two processes at a time:

1. The register sweep settles every register, macro and clock-gate input and output port that
   both netlists hold and that structure does not settle. It proves inner pairs of nets, chosen
   by their signatures, level by level as cut points, and then the sinks. A sink, and the best
   candidate of each net, that is not proved with cut points is tried again without them.
2. The reuse proofs pair the nets of the new and changed registers' cones with start nets of the
   same signature; a proved pair is reused, a refuted one copied.
3. The self-check holds every sink of the patched netlist to the new netlist with the sweep.

Counts and times of the proofs, measured on the built netlists of 1.1, 1.2 and 1.3 with
``--proof-times`` while the machine carried other layout runs (load average 6.5 to 12 on 15
CPUs), at commit ``1014b79``'s rule and limit:

.. list-table::
   :header-rows: 1

   * - Release
     - Miters (sweep, reuse, self-check)
     - Proved, refuted
     - Median, 99th percentile
     - Over 100 ms, over 1 s
     - Slowest (step, pair)
   * - 1.1
     - 31,780 (28,891, 2,523, 366)
     - 19,581, 12,199
     - 1.4 ms, 48.5 ms
     - 19, 0
     - 560 ms (sweep, ``_035453_`` against start ``_035133_`` complemented, proved without
       cut points)
   * - 1.2
     - 31,218 (30,101, 966, 151)
     - 18,517, 12,701
     - 1.1 ms, 43.8 ms
     - 17, 0
     - 203 ms (sweep, ``_045350_`` against ``_044813_``, proved)
   * - 1.3
     - 41,943 (28,505, 11,205, 2,233)
     - 21,420, 20,523
     - 1.1 ms, 58.6 ms
     - 45, 0
     - 226 ms (sweep, ``_045100_`` against ``_044475_`` complemented, proved)

No miter was undecided. The slowest proof, that of 1.1, took 559 ms again when the first rebuild
below computed the 1.1 patch again, and 659 ms in the third rebuild at a load of about 18, each
time on the same pair, so it is a slow miter and not a pause of the machine. The old limit of
5,000 ms left a factor of 7.6 over the 659 ms; the new one leaves a factor of 91. The patch tool
ran 209, 202 and 326 s on the three releases in this measurement.

Bad input: a proof held undecided
---------------------------------

``make eco-patch-fails`` (``tests/cases/eco_bad_patch.sh``) gains a case built by
``tests/cases/eco_hard_miter.py``: two netlists of a registered 7 by 7 bit array multiplier
whose start netlist adds the partial products row by row over the bits of ``b`` and whose new
netlist over the bits of ``a``. The 14 product registers are equal, but the miter of a middle bit
is the commutativity of a multiplication, which z3 decides in about 1.2 s, and no inner net of
one adder matches one of the other.

- With ``--timeout-ms 20`` the patch must exit with status 1, report ``proof undecided within the
  time limit of 20 ms`` with the pair, count no register as changed and write no patch.
- With the default limit the same pair must pass with 2 registers equal by structure and 12 by
  proof, every miter decided (the slowest took 1,225 ms at a load of 11 and 1,655 ms at 20).
- ``--check-patch`` of that empty patch with ``--timeout-ms 20`` must stop in the self-check in
  the same way.

``make eco-patch-fails`` passed with the case on ``e5499ef`` twice, in 118 s at a load of about
11 and in 120 s at about 18. Run against the tool of
``ec5bba8``, from before the change, the case fails as it must::

    patch_netlist: changed: \p_reg[10]$_DFF_P_: the proof is undecided within 20 ms
    ...
    patch_netlist: wrote /tmp/h4old/work/hard_short/patch.tcl and patch_report.txt (15 s)
    eco_bad_patch: FAIL: exit status 0 on an undecided proof, not 1

The old tool counted 9 of the 14 registers as changed and wrote a patch of them.

Rebuilds
--------

Each rebuild removed the named layout folders of ``build/`` (a link to ``/var/cache/h4-build``,
which held the databases of 1.0 to 1.3 from their signed-off run) and ran make as the flow
runs it, at ``LAYOUT_THREADS=8``, the thread count of the signed-off databases and of their
content stamps; a lower count would have changed every stamp and rebuilt 1.0 as well. To keep
within four CPUs of the shared machine, make and everything under it ran under
``taskset -c 0-3``. Other layout runs loaded the machine throughout; the load averages are
``uptime``'s one-minute figures at the start and end of each run.

.. list-table::
   :header-rows: 1

   * - Run
     - Removed, command
     - Load at start, end
     - Time
     - Slowest proof of the 1.3 patch (sweep, reuse, self-check)
     - Final DEF sha256
   * - ``h4-rebuild13-1``
     - ``build/cpl_order/layout``; ``make cpl_order-gds``
     - 10.31, 10.05 (10.9 during the stages)
     - 1,172 s: the 1.1 and 1.2 patches again (185 s each, because the tool changed; both
       byte-identical, so no 1.1 or 1.2 stage ran), then the 1.3 patch 333 s, ``1_patch``
       226 s, ``2_route`` 108 s, ``3_timing`` 86 s, ``4_finish`` 4 s, GDS 28 s
     - 282 ms, 219 ms, 167 ms
     - 1.3 ``917b70c7b74836eae395d497647b932bf9eb711496880704be556baf2c046018``
   * - ``h4-rebuild13-2``
     - ``build/cpl_order/layout``; ``make cpl_order-gds``, beside other layout runs
     - 9.24, 16.00 (22.7 during ``1_patch``)
     - 980 s: patch 311 s, ``1_patch`` 343 s, ``2_route`` 147 s, ``3_timing`` 120 s,
       ``4_finish`` 8 s, GDS 35 s
     - 242 ms, 218 ms, 217 ms
     - 1.3 ``917b70c7b74836eae395d497647b932bf9eb711496880704be556baf2c046018``
   * - ``h4-rebuild11-12``
     - ``build/error_log/layout``, then ``build/log_clear/layout``;
       ``make error_log-gds log_clear-gds cpl_order-gds``
     - 16.13, 14.91
     - 1,491 s: 1.1 771 s (patch 208 s, ``1_patch`` 300 s, ``2_route`` 136 s, ``3_timing``
       95 s, ``4_finish`` 5 s, GDS 27 s), 1.2 700 s (193, 271, 108, 97, 6 and 25 s); no 1.3
       step ran, because the rebuilt 1.2 database, netlist and chain file left its stamps
       unchanged
     - (1.1: 659 ms, 178 ms, 159 ms; 1.2: 273 ms, 80 ms, 58 ms)
     - 1.1 ``7a15d0bbbc04914917cdcb7860a37ad4a6c814d9c40c591605149182150fc6c8``,
       1.2 ``15314dddb14fb0aed87466477cab9d5d9d9b274f512be94c274221796aff750c``

Both 1.3 patches are byte-identical to the signed-off one, and so are the 1.1 and 1.2 patches
of the first and third runs. After the third run ``sha256sum -c signoff/released_defs.sha256``
gave::

    build/layout/tsf_final.def: OK
    build/error_log/layout/tsf_final.def: OK
    build/log_clear/layout/tsf_final.def: OK
    build/cpl_order/layout/tsf_final.def: OK
