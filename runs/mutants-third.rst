Third mutant runs
=================

Sign-off's mutant checks of the frozen RTL, before this change, left three
survivors at the top and three in the partition (lines from their mutant
tables):

.. code-block:: text

   7,all,survived,,"rtl/mxs_reorder_buffer.sv:134: '!chosen_timeout_q' stuck at 1, in the logic of u_port7.u_reorder.issue_read"
   30,all,survived,,"rtl/mxs_secded_decode.sv:50: 'parity_error && syndrome == 6'(POSITION)' stuck at 0, in the logic of u_port2.u_egress.u_decode.g_word[3].u_decode.data"
   97,control,survived,,"rtl/mxs_tag_tracker.sv:173: the arm 'if (fill_hit) begin' is never taken, in the logic of u_port3.u_tracker.g_tag[47].error_d (Yosys's $pmux, pin S, bit 1 of 2)"
   26,all,survived,,"rtl/mxs_tag_tracker.sv:173: u_tracker.g_tag[59].fill_hit inverted as the condition of 'if (fill_hit) begin', in the logic of u_tracker.g_tag[59].received_d"
   90,control,survived,,"rtl/mxs_tag_tracker.sv:203: u_tracker.g_tag[40].match inverted as the condition of 'received_d = arrived;', in the logic of u_tracker.g_tag[40].received_d"
   98,control,survived,,"rtl/mxs_reorder_buffer.sv:336: u_egress.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_reorder.up_rsp_valid"

The first three are the top's, the last three the partition's. Two of them
now have a test, and the other four are explained below. No RTL was changed.

Soft errors at every code position
----------------------------------

Mutant 30 turns off the correction of one code position in one word of one
egress decoder. The injection registers invert only code bits 0 and 1, and
the macros otherwise hold valid code words, so no run ever corrected an
error at any of the other 62 positions.

A test has to put the error into the macro itself, and it must be a run of
the main bench, which sign-off's design check forbids to reach inside the
design (``bench/inside``). The register-file models therefore take soft
errors from a package of the testbench (``tb/mxs_soft_error_pkg.sv``). The
bench plans an error by the 64-bit word that a queue is about to write, and
the model inverts the planned bits as it stores that word. Without a plan the
models store their input as before, so synthesis, the equivalence checks and
the netlist simulations see the same macros, and the plan holds on a netlist
as on the RTL because it names no instance. The specification's section on
the SRAM wrappers states the code word layout that the bench relies on.

The bench has the twelve runs that sign-off allows, so the errors run takes
the new step at its end. Every port gets 64 requests, reads and writes in
turn, and the first 64 response flits that it accepts. Each of these flits
takes a single-bit error in all six of its stored words, at positions that
step by one from flit to flit, so each word of both queues of every port
takes each of its 64 positions once (6,144 errors). The scoreboard checks
every corrected flit, and the seven counters of each port are read back. The
run fails if a planned error is never written, which shows a stored word that
differs from the specified layout.

.. code-block:: text

   cycle 11258: errors: soft errors in 64 queued requests and 64 response flits of every port
   cycle 11680: errors: soft errors: 6144 planned, 6144 written into the models
   cycle 11701: errors: soft errors: counters of port 0 read 65 5 65 4 1 1 1

Quarantine held with every tag timed out
----------------------------------------

Mutant 90 lets a timed-out tag take its received bits from whatever flit the
response bus holds. The bus holds the last link flit, so a one-flit tag whose
timeout answer is taken leaves quarantine at once instead of waiting for its
late flit. That flit counts as stale in both cases, and no run sent a request
in between. The timeout run now sends a write and a read to every port while
all 64 tags of each port wait in quarantine, and fails if either reaches the
link before the late answers come. The reference model also fails such an
allocation on its own.

Survivors that no port or register sees
---------------------------------------

Top mutant 7 lets a timeout answer read the macros of the reorder buffer.
The read data register loads zeros for a timeout answer, and it loads the
macros' output only in the cycle after any other access, each of which
issues its own read. The extra read therefore changes only the macros'
output, which no register takes before the next read replaces it. The mutant
check sets such reads aside on a small design and could not decide it at the
top.

Top mutant 97 keeps a tag's error bit from its last use when the tag is
filled. Every flit that a tag accepts rewrites the bit, and a tag becomes
complete only on such a flit, so the stale bit can reach the oldest-ready
select only for a tag that times out before any flit arrives. The pipeline
registers after the select carry it then (``chosen_error_q`` to
``build_error_q``), but a timeout answer takes the timeout header, which does
not read them, and a timeout answer loads a valid all-zero code word, so no
header is rebuilt. No port sees the bit.

Partition mutant 26 clears a tag's received bits in every cycle of the
reserved state without a fill, and keeps them at the fill. The egress queue
allocates a tag with its read at one edge and fills it three edges later
(``access_valid_q``, ``decode_valid_q``, then ``fill_valid``), so a tag is
reserved for at least two cycles before its fill, and both designs enter the
active or free state with the bits at zero. The reserved state uses no logic
that reads the received bits, since only an active, timed-out or quarantined
tag takes a flit, and only a quarantined one is released by them.

Partition mutant 98 removes the reset of the partition's ``up_rsp_valid``.
From the second edge of a reset on, the merge credits are zero, so the
output is low as in the design. It can differ only in the first cycle of a
reset in which a flit was leaving. The partition's own output pin shows it
then, but its only reader is the port station above the slice, which every
leaf of the reset tree resets in the same cycle (``mxs_reset_sync``), and
the interface requires ``rst_n`` low for at least 4 cycles, so the station
is still in reset at the edge that samples it. No port or register of the
top sees it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Testbench
     - All mutants caught
     - Control mutants caught
     - Needed
   * - erinome_mxs
     - commit 000538f
     - 28 of 30 (93.3%)
     - 19 of 20 (95%)
     - 85% and 70%
   * - erinome_mxs
     - commit 4bf0cb8
     - 29 of 30 (96.7%)
     - 19 of 20 (95%)
     - 85% and 70%
   * - mxs_port
     - commit 000538f
     - 29 of 30 (96.7%)
     - 18 of 20 (90%)
     - 85% and 70%
   * - mxs_port
     - commit 4bf0cb8
     - 29 of 30 (96.7%)
     - 19 of 20 (95%)
     - 85% and 70%

The runs after the change were made on commit 4bf0cb8, one at a time with
three cores, each with its own output folder: ``signoff run
signoff/NAME.toml --only design,bench``, then ``--only mutants`` and ``--only
coverage``, on both levels. Every check passed. Both mutants with a new test
fail their runs:

.. code-block:: text

   30,all,caught,test=errors,"rtl/mxs_secded_decode.sv:50: 'parity_error && syndrome == 6'(POSITION)' stuck at 0, in the logic of u_port2.u_egress.u_decode.g_word[3].u_decode.data"
   FAIL cycle 11268: port 2: request 1636 (lane 0, requester tag 0x45, opcode 0, class 0, port 2) left with a wrong flit, seen/expected: data differs in 1 bits from bit 211
   90,control,caught,test=timeout,"rtl/mxs_tag_tracker.sv:203: u_tracker.g_tag[40].match inverted as the condition of 'received_d = arrived;', in the logic of u_tracker.g_tag[40].received_d"
   FAIL cycle 1379: port 0: quarantined tag index 40 allocated to request 195 (lane 0, requester tag 0xc2, opcode 1, class 0, port 0), still missing flits 0b01 of request 122 (lane 0, requester tag 0x79, opcode 1, class 2, port 0)
   FAIL cycle 1450: timeout: ports 0 to 2: port 0 passed 2 requests to its link with every tag in quarantine

The other figures of these runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Top
     - Partition
   * - design check
     - 14 of 14 items, ``bench/inside`` 0 places
     - 14 of 14 items
   * - bench check
     - 15 of 15 items, 29.0 s of simulation
     - 15 of 15 items, 24.9 s of simulation
   * - coverage, lines
     - 100% (912 of 912)
     - 100% (428 of 428)
   * - coverage, branches
     - 97.3% (366 of 376)
     - 98.2% (162 of 165)
   * - mutant check time
     - 1,488 s
     - 513 s

The bench's 40 s budget holds. Over the 12 runs the bench now takes 91,756
cycles against 90,862 before, 1.0% more (``errors`` 11,274 to 11,864 cycles,
``timeout`` 22,084 to 22,388), and ``make bench`` took 18.5 s in all. This is
all that CI adds, through the bench, mutant and coverage checks that repeat
the runs. Coverage is the same as at commit 000538f. The branches left are
the reset counters that guard the assertions, whose saturating arm a bench
with clean resets never takes, and at the top the saturation of the event
counters and of the router's wait counts.

Negative case
-------------

``make bench-negative`` turns off the correction of code position 37 in every
decoder on a copy of the RTL (``tests/cases/bench/uncorrected_position.patch``)
and passes only if the errors run fails on it. It runs with the other
negative cases in ``make checks-negative``, outside CI.

It was run once on commit 2093a10 (20.9 minutes, nearly all of it the
bench build), and the errors run ended with 109 failures:

.. code-block:: text

   bench-negative: running +test=errors, log in build/tb/negative/errors.log
   FAIL cycle 11272: port 2: request 1644 (lane 1, requester tag 0x75, opcode 1, class 1, port 2) left with a wrong flit, seen/expected: data differs in 1 bits from bit 144
   FAIL cycle 11277: port 5: request 1655 (lane 1, requester tag 0x05, opcode 0, class 2, port 5) left with a wrong flit, seen/expected: path 0x0d9ac4/0x0d9ec4
   bench-negative: PASS, the check failed on uncorrected_position.patch as it must

The four-state reset check (``make xcheck``), whose simulation builds the
models with the package and no plan, passed on commit d170fd9, and so did its
negative case. On commit c6d5fac the four-state simulator also passed all 12
runs of the bench (``make bench-sim``, 12.6 s in all), the errors run with
the same soft-error lines as above (``6144 planned, 6144 written into the
models``).

Not run
-------

- Sign-off's netlist simulations (``gatesim``) were not run, since this
  build folder holds no layout. In their place, the errors run was built by
  hand with all eight partitions as the synthesized partition netlist
  (synthesis of commit 48d5a38, 35,175 cells, with the cell models that the
  scan shift simulation writes from the typical Liberty) and run from two
  random starts (``+verilator+rand+reset+2``, seeds 1 and 2). Both passed in
  11,864 cycles with ``6144 planned, 6144 written into the models``. The top's
  netlist and the routed netlists were not tried.
- The release run (``signoff run --release``) was not made here.
- The scan shift simulation, which now also reads the package, was not run,
  because it needs the routed netlists.
