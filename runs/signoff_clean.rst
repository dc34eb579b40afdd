Whole sign-off from a clean checkout
====================================

``make signoff`` ran on a fresh clone of commit ``a55a7be`` with an empty build folder. It
synthesized the frozen RTL (45,721 cells), laid the block out through GDS, ran
``signoff run signoff/tsf.toml -j 8`` and then the project's own checks. The sign-off took
27 minutes and ended ``SIGNOFF FAIL``: 22 checks passed, drc and record stayed open on the
pending list, and five failed.

Four of the five failures were pending rows with nothing left under them, written while the
netlist was older than the RTL::

    fail pending/*: nothing fails under the pending row tsf:gatesim:*: remove the row
    fail pending/run: nothing fails under the pending row tsf:power:run: remove the row

The gate-level runs, the RTL comparison, power and IR drop all passed on the rebuilt netlist,
so the rows were removed. The fifth was a crossing entry for a ring register at the end of a
scan chain, which this stitch no longer produced::

    fail other/u_ring.*: u_ring.*, scan_out: matches no crossing that an earlier entry has not taken

The stitch now keeps ring registers away from the chain ends, the floorplan check holds that,
and the entry was removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func SS / TT / FF
     - +21.5 / +151.5 / +219.1 ps
   * - Hold slack, worst (FF)
     - +6.9 ps
   * - Clock latency and skew at SS
     - 233 ps, 39 ps
   * - Power (workload, estimate)
     - 85.3 mW, of which 69.4 mW in the macros
   * - Static IR drop (estimate)
     - 0.57%
   * - Wire length, vias
     - 487,532 um, 713,955
   * - DRC
     - 2,188 M7.W.2 markers, 131,469 in rules that stock blocks break too
   * - Own checks
     - scan shift, four-state and target checks pass, SLVT 3.1%

The open DRC rule comes from the power grid and is described in the power grid record.
Nothing else was left failing, but no whole run has been made since the pending rows and the
crossing entry were removed.

Recorded run
------------

After the rows and the entry were removed, ``signoff run signoff/tsf.toml -j 12 --record`` ran on
the same layout at commit ``02129d0`` and wrote ``runs/signoff.csv``. It passed 27 checks with
the same figures as above, left drc open on the pending list, and failed only record, on the
pending row that announced the missing record::

    fail pending/run: nothing fails under the pending row tsf:record:run: remove the row
    note: 17 figures were written to runs/signoff.csv, not compared

That row was removed with the record committed, so drc is the only open item.
