Scan capture and memory BIST on the final netlist
=================================================

The final netlist of the frozen RTL has 13,601 scan flops in 14 chains of 971 and 972. Every flop
is an SDFH cell with QN only, so every stage of a chain inverts. In ``test_mode`` each memory
collar bypasses its macro, and its 34-bit bypass register loads the write data XORed with
``{we, ce, addr}``. The scan shift simulation shows only that the chains shift, and the design
review left the capture of that fold open as a test gap (case C4). The memory BIST results below
come from the sign-off's gate-level runs.

The capture runs below used the final netlist and chain file of the layout that the whole sign-off
``signoff-a55a7be`` checked (its DEF digest in the sign-off report matches), given to make as
``SCAN_NETLIST`` and ``SCAN_CHAIN_FILE``. They are named ``capture-good``, ``capture-stuck-addr``,
``capture-stuck-ce`` and ``capture-stuck-we``.

Capture test
------------

``make scan-capture`` predicts and then tests the capture of 13 patterns. Each pattern gives every
flop and every functional input a pseudo-random value, and the directed ones then set a few
registers by name (``tests/cases/capture_patterns.txt``):

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Patterns
     - Registers set
     - Every collar bypass must capture
   * - ``random_1`` to ``random_4``
     - none
     - (not checked)
   * - ``sweep_00``, ``sweep_ff``, ``sweep_55``, ``sweep_aa``
     - sweep state, sweep set 00, ff, 55 or aa, no snoop or CACHE launch
     - 300, 3ff, 355, 3aa
   * - ``idle``
     - done state, no launch, every queue empty with zero words and sets
     - 200
   * - ``launch_0`` to ``launch_3``
     - a CACHE launch into bank 0 to 3 at set 55 or aa, that bank's queue words zero
     - 155 or 1aa, in that bank's four collars

Every pattern also holds the BIST compare of each collar off. The macros are not read in
``test_mode``, so their outputs are unknown and would otherwise reach the fail registers.

The prediction runs on the good netlist alone. The testbench deposits a pattern's QN values into
the flops, drops ``scan_en``, clocks once and reads every flop back. It does this twice, from two
random start states, and the two predictions must agree bit for bit, which shows that no capture
depends on state that the load does not set. A script then checks the captured bypass registers
against the table above. The test itself shifts each pattern in through ``scan_in`` with
``scan_en`` and ``test_mode`` high, pulses one capture cycle, shifts all 14 chains out and
compares every unloaded bit with the prediction. ``make scan-capture-fails`` plants a fault with
``tests/cases/tie_collar_input.py``, which finds the net that drives both a collar's bypass fold
and its macro pin, ties every load of that net to a constant in a copy of the netlist, and runs the
same test on the copy against the good prediction.

Results
-------

The good netlist passed. About 15% of the flops change in the capture cycle, because most
registers hold behind closed clock gates or enables::

    capture_patterns: sweep_ff: 16 registers capture 3ff as the pattern intends
    capture_patterns: idle: 16 registers capture 200 as the pattern intends
    capture_patterns: launch_1: 4 registers capture 1aa as the pattern intends
    capture: pattern sweep_ff, 0 mismatches in 13601 unloaded bits
    capture: PASS, every unloaded bit of 13 patterns as predicted

For the planted case, ``addr[5]`` of collar ``gen_bank[1].u_bank.gen_way[2]`` (macro 6) is net
``_016832_``. The net carries the complement of the address bit, so tying it to 0 holds the bit at
1. The synthesized netlist has one fold gate per bank for the address bits and the write enable,
shared by the bank's four collars, and only the chip enable is folded per collar. The tied address
net therefore feeds all four bypass registers of bank 1, and each failing pattern shows four
mismatches::

    tie_collar_input: addr[5] of gen_bank[1].u_bank.gen_way[2].u_collar is net _016832_, driven by _048879_ Y
    capture: sweep_00 chain 11 flop 86 gen_bank[1].u_bank.gen_way[2].u_collar.bypass[5]$_DFF_P_ captured 1, expected 0
    capture: FAIL, 32 mismatches
    scan-capture-fails: PASS (the collar's bypass register captured the stuck input)

The same target was run twice more by hand, with ``CAPTURE_SIGNAL=ce`` and ``CAPTURE_SIGNAL=we``
and case folders of their own. The chip enable net ``_017230_`` feeds only this collar, so a single
flop (``bypass[8]``) fails, in the patterns that hold the chip enable low. The write enable net
``_016682_`` is the bank's inverted launch select, with 15 loads in the address and data
multiplexers as well as in the fold. Tied to 0 it holds the write enable low as in a launch, so
every pattern in which bank 1 does not launch fails, in ``bypass[9]`` and in the address bits.

Mismatches in 13,601 unloaded bits per pattern:

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 22 24

   * - Pattern
     - capture-good
     - capture-stuck-addr
     - capture-stuck-ce
     - capture-stuck-we
   * - random_1
     - 0
     - 4
     - 0
     - 0
   * - random_2
     - 0
     - 0
     - 1
     - 4
   * - random_3
     - 0
     - 4
     - 0
     - 24
   * - random_4
     - 0
     - 4
     - 0
     - 16
   * - sweep_00
     - 0
     - 4
     - 0
     - 20
   * - sweep_ff
     - 0
     - 0
     - 0
     - 20
   * - sweep_55
     - 0
     - 4
     - 0
     - 24
   * - sweep_aa
     - 0
     - 0
     - 0
     - 24
   * - idle
     - 0
     - 4
     - 1
     - 20
   * - launch_0
     - 0
     - 4
     - 1
     - 12
   * - launch_1
     - 0
     - 0
     - 0
     - 0
   * - launch_2
     - 0
     - 0
     - 1
     - 8
   * - launch_3
     - 0
     - 4
     - 0
     - 16

The address case fails in ``sweep_00`` and not in ``sweep_ff``, as a bit held at 1 must. The good
netlist build takes about 3.3 minutes with four threads and the prediction and test about 40
seconds. A faulty case takes about 4 minutes in all.

What the capture test covers
----------------------------

No ATPG and no fault simulation have been run, so there is no fault list and no coverage figure.
The test is directed, with 13 patterns of one capture cycle each, compared at every flop.

It can see:

- any fault that changes the next state of some flop for one of the 13 loaded states and input
  vectors, because every flop is unloaded and compared
- a wrong order or polarity in the chain file, because the deposited and the shifted-in states must
  give the same capture
- a stuck-at 0 or 1 on the address bits, chip enable or write enable that any collar folds into
  its bypass register, because the sweeps, the idle pattern and the launch patterns drive each of
  them both ways in every collar and the expected bypass values are checked
- the clock gates' functional enables in the capture cycle

It cannot see:

- faults seen only at the outputs, because no output is strobed in the capture cycle
- the macro pins and each collar's legs into the macro multiplexers after the fold's fanout
  point, and the macro read data path into the bank. The macro is not enabled in ``test_mode``. The
  memory BIST reaches the macro through the BIST legs only, so a stuck-at on the functional leg of
  one collar's address or enable multiplexer is seen by neither test.
- the BIST compare and fail logic of the collars, which the patterns hold off
- which collar of a bank has the fault when it lies on a net that the bank's collars share
- delay and transition faults, because the simulation has no delays and the capture runs at the
  100 MHz test clock
- the functional leg of the ring clock multiplexer, the reset pins (held high) and the paths of
  ``mbist_mode`` (held low)
- any fault that needs a value none of the 13 patterns sets, for example a stuck-at 0 on a write
  data bit, which only the random patterns drive high
- a fault in the good netlist itself, since the prediction is made on it. The sign-off's
  equivalence checks cover that.

Memory BIST on the final netlist
--------------------------------

The sign-off's gate-level check ran the bench runs ``mbist`` and ``mbist_stuck``
(``+sram_stuck=6,77,13,1``) on the synthesized and the final netlist, each from three random start
states (seeds 1 to 3) and from all ones. The logs read here are those of the release sign-off
``signoff-b02e878`` (``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
``b02e878``), whose gate-level check passed 22 of 22 items. Its testbench prints every
MBIST_FAIL value that it checks against the expected mask (0 for ``mbist``, bit 6 alone for
``mbist_stuck``).

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 14 10 12 18

   * - Run, final netlist
     - Start state
     - ``mbist_mode`` raised
     - BIST done
     - STATUS
     - MBIST_CYCLES
     - MBIST_FAIL
   * - ``mbist``
     - seed 1
     - cycle 925
     - cycle 6343
     - 0031
     - 5,124
     - 0000
   * - ``mbist``
     - seeds 2, 3, ones
     - cycle 915
     - cycle 6333
     - 0031
     - 5,124
     - 0000
   * - ``mbist_stuck``
     - seed 1
     - cycle 343
     - cycle 5763
     - 0011
     - 5,124
     - 0040
   * - ``mbist_stuck``
     - seeds 2, 3, ones
     - cycle 331
     - cycle 5753
     - 0011
     - 5,124
     - 0040

STATUS 0031 is ready, BIST done and BIST passed, and 0011 the same without passed. MBIST_FAIL is
given here in hexadecimal, and the logs print it in binary. The ``mbist`` run on the final
netlist from seed 1 reads::

    cycle 6343: BIST done, STATUS 0031
    cycle 6443: MBIST_FAIL 0000000000000000
    FIGURE mbist_cycles 5124
    cycle 11783: MBIST_FAIL 0000000000000000 after the workload
    BENCH PASS

The stuck run planted its bit in macro 6 (bank 1, way 2), ran BIST a second time and then the
workload. Bit 6 alone is set after each run, and the register reads 0 while the second run is
busy (seed 1)::

    tsf_tb.dut.u_gen_bank[1].u_bank.gen_way[2].u_collar.u_sram.u_macro.plant: macro 6 word 77 bit 13 stuck at 1
    cycle 5763: BIST done, STATUS 0011
    cycle 5863: MBIST_FAIL 0000000001000000
    FIGURE mbist_cycles 5124
    cycle 6463: MBIST_FAIL 0000000000000000 and MBIST_CYCLES 0 while BIST runs, STATUS 0009
    cycle 11493: MBIST_FAIL 0000000001000000 after the second run
    cycle 13793: MBIST_FAIL 0000000001000000 after the workload
    BENCH PASS

The synthesized netlist printed the same cycle counts, STATUS and MBIST_FAIL values. The earlier
whole sign-off ``signoff-a55a7be`` gave the same cycle counts and STATUS values, but its bench
did not yet print MBIST_FAIL.

Open
----

- The functional legs of the collar multiplexers into the macros are observed by no test.
- No fault coverage figure exists for scan.
