R87 to R94: other mutant draws, the clear at its edge and release 1.2.1
=======================================================================

The sign-off command's configured draw of mutants passes on both
configurations, but its other draws (``--seed N``) found gaps in the
testbench: with ``--seed 2`` the revision-2 top caught 25 of 30, under the
bar of 26. Release 1.2.1 closes them with tests only. The RTL, the eco/ RTL
patch, the constraints and the flow are release 1.2's, so every layout is
release 1.2's byte for byte.

Draws before and after
----------------------

R87 ran the mutants group with seeds 2, 3 and 4 on ``hdu_tile``,
``hdu_top`` and ``hdu_top_eco`` with release 1.2's bench (commit
``0940dee``). R89 ran the same draws of ``hdu_tile`` and ``hdu_top_eco``
with the final bench (commit ``184f77e``), and R93 the draws of
``hdu_top`` at seeds 2 and 3. The tile's figures count its
extra run ``timeoutwrap``; the figure of its twelve runs alone, which binds
at a release, is in brackets.

.. list-table:: Mutants caught (all 30, control 20)
   :header-rows: 1

   * - Configuration, seed
     - R87, all
     - R87, control
     - R89, all
     - R89, control
   * - ``hdu_tile``, 2
     - 28 (28)
     - 19 (18)
     - 30 (30)
     - 20 (19)
   * - ``hdu_tile``, 3
     - 28 (28)
     - 17 (15)
     - 29 (29)
     - 20 (18)
   * - ``hdu_tile``, 4
     - 29 (28)
     - 20 (20)
     - 30 (29)
     - 20 (20)
   * - ``hdu_top_eco``, 2
     - 25, FAIL
     - 18
     - 27
     - 20
   * - ``hdu_top_eco``, 3
     - 26
     - 20
     - 29
     - 20
   * - ``hdu_top_eco``, 4
     - 27
     - 18
     - 29
     - 19
   * - ``hdu_top``, 2
     - 24, FAIL
     - 18
     - 27 (R93)
     - 20 (R93)
   * - ``hdu_top``, 3
     - 25, FAIL
     - 20
     - 29 (R93)
     - 20 (R93)
   * - ``hdu_top``, 4
     - 28
     - 18
     - 30 (R95)
     - 19 (R95)

The tile's mutants that only ``timeoutwrap`` catches are timeout enables
stuck on (seed 2, 96; seed 3, 100 and 106; seed 4, 11), which show only
after 2^16 cycles in flight with timeouts off, as the configured draw's
mutant 23 does (``tests/README.rst``, Not covered).

Survivors of R87 and what answers them
--------------------------------------

Each survivor was read in ``mutants.csv`` and stated as the behaviour of
the documents that it breaks. The tests were written from *Masbate-HDU
interface* and *Masbate-HDU specification* without the RTL, and each was
run against the sign-off command's mutated design. The last column is the
run and failure text of R89, or the reason the mutant stays. The top's
mutants carry the same numbers in the draws of ``hdu_top`` and
``hdu_top_eco`` unless marked.

"tops" stands for both ``hdu_top`` and ``hdu_top_eco``, whose draws give
these mutants the same numbers; a mutant marked ``hdu_top`` was drawn there
alone. Interface and specification stand for *Masbate-HDU interface* and
*Masbate-HDU specification*.

.. list-table::
   :header-rows: 1

   * - Draw
     - Module and line
     - Mutant
     - Behaviour that it breaks
     - R89
   * - tile, 2, 3
     - ``hdu_route_table.sv:67``
     - Bit 7 of core 3's lookup ``helper_id`` stuck at 0 in the entry
       compare
     - A ``helper_id`` that matches no valid entry completes -ENOSYS
       (interface, Core call port)
     - ``vectors``: "core 31 thread 35 helper 36bd reached port 2, expected
       -ENOSYS"
   * - tile, 2, 21
     - ``hdu_call_table.sv:296``
     - Bit 0 of ``FREE`` inverted in slot 4's next state after a late
       response
     - A late response frees its timed-out slot (specification, Call table)
     - ``timeout``: "tile 0 has 15 calls in flight, its capacity is 16"
   * - tile, 2, 103 (control)
     - ``hdu_core_arbiter.sv:120``
     - ``grant_q[2]`` stuck at 0 as the condition of the run-length test
     - A core gets up to weight + 1 issues in a row (interface,
       Arbitration and order)
     - ``stall``: "tile 4 core 0 issued 2 calls in a row on port 2 with
       weight 0, while core 1 had a call waiting"
   * - tile, 3, 0; tops, 4, 98 (control)
     - ``hdu_tile.sv:310``
     - ``gate_override_q`` inverted in the issue register's clock-gate
       enable
     - None: the issue fields are free without ``issue_valid`` (interface,
       Tile ports)
     - Survives; port traces equal (``tests/README.rst``)
   * - tile, 3, 28
     - ``hdu_call_assembly.sv:320``
     - ``waiting_next[0]`` inverted in the younger call's offer, core 2
     - A core port can issue in two cycles running (specification, Issue
       and the request vector)
     - ``backpressure``: "core 18: threads 156 and 157 waited together for
       port 0 and reached it at cycles 5208 and 5210, expected consecutive
       cycles"
   * - tile, 3, 90 (control)
     - ``hdu_call_table.sv:334``
     - Slot 13's timeout enable loaded at every edge
     - Each call keeps the ``TIMEOUT`` of its last beat (interface,
       Timeout)
     - ``timeout``: "core 30 thread 146 helper 00000017 in slot 13 of tile 7
       has no writeback 159 cycles after its last beat, TIMEOUT is 150"
   * - tile, 3, 93 (control); tops, 4, 8
     - ``hdu_writeback.sv:44``
     - The writeback register loads only with ``core_wb_ready``
     - ``core_wb_valid`` does not wait for ready, return latency 3
       (specification, Return path)
     - ``vectors``: "core 1: core_wb_valid still low 6 cycles after the
       response to thread 240, with core_wb_ready low and the writeback
       register empty"
   * - tile, 3, 103 (control)
     - ``hdu_call_table.sv:250``
     - Slot 9 counted as in flight in the on-time match
     - A response to a slot that holds a result is a stray and leaves the
       slot as it was (specification, Call table)
     - ``vectors``: "core 15 thread 228 retval 6909e7166a8d7194 from a second
       response to its tag 1a5, expected the first"
   * - tile, 4, 6
     - ``hdu_core_arbiter.sv:116``
     - ``pointer_q[3]`` inverted in the run-length compare
     - As tile, 2, 103, on port 1
     - ``starvation``: "tile 4 core 3 issued 3 calls in a row on port 1 with
       weight 1"
   * - tops, 2, 1
     - ``hdu_allocator.sv:97``
     - ``pointer_mask[4]`` inverted in the pointer tile that holds a mark
     - Marks and the port order (specification, Allocator)
     - Survives: a miss, see below
   * - tops, 2, 8
     - ``hdu_core_arbiter.sv:149``
     - Tile 2's pointer bit for port 2 stuck at 0
     - As tile, 2, 103
     - ``stall``: "tile 2 core 2 issued 2 calls in a row on port 2 with
       weight 0"
   * - ``hdu_top``, 2, 10
     - ``hdu_register_file.sv:161``
     - The ``WEIGHTn`` address compare inverted
     - A write changes only its own register (interface, register map)
     - R93, ``stall``: "tile 1 core 1 issued 2 calls in a row on port 2 with
       weight 0", the weights being other than written
   * - tops, 2, 15, and 3, 13
     - ``hdu_clock_gate.sv:9``
     - The clock pin of one clock-gate cell inverted
     - None: a half-cycle load inside the block
     - Survive; port traces equal (``tests/README.rst``)
   * - tops, 2, 16
     - ``hdu_top.sv:129``
     - The top's ``gate_override`` stuck at 1
     - None: only power
     - Survives; port traces equal
   * - tops, 2, 18
     - ``hdu_call_assembly.sv:291``
     - ``state_next[1] == EMPTY`` inverted in ``core_req_ready``
     - Ready while an assembly register is free (interface, Core call port)
     - ``backpressure``: "first same-port round at 0: core 0 still had 1 of
       its calls to send after 150 cycles, expected none"
   * - tops, 2, 108 (control)
     - ``hdu_call_assembly.sv:279``
     - ``fill_q`` stuck at 0 in the older-call register
     - Calls of one core port issue in the order of their last beats
       (interface, Core call port)
     - ``stall``: "core 24 thread 193 reached port 0 ahead of thread 192,
       whose last beat was taken 3 cycles earlier"
   * - tops, 2, 109 (control)
     - ``hdu_call_table.sv:103``
     - ``~seen`` stuck at 1 in the pick of a held result
     - Results held for one core leave one at a time (interface,
       Arbitration and order)
     - ``backpressure``: "core 27 still waited for 1 -ETIMEDOUT 100 cycles
       after its writeback was released, expected none"
   * - ``hdu_top``, 3, 7
     - ``hdu_core_arbiter.sv:71``
     - Tile 4's core 3 always offers its younger call in the request vector
     - The candidate being issued is left out of the vector (specification,
       Issue and the request vector)
     - R93, ``backpressure``: "first same-port round at 0: core 4 still had
       1 of its calls to send after 150 cycles, expected none"
   * - tops, 3, 19
     - ``hdu_call_table.sv:334``
     - Bit 1 of tile 7 slot 6's core field stuck at 0 when loaded
     - A held result goes to the core that issued the call (specification,
       Call table)
     - ``timeout``: "core 28 writeback for thread 6, which has no open call"
   * - tops, 3, 26
     - ``hdu_call_assembly.sv:320``
     - The younger call offered for every port in the head's issue cycle
     - Each call reaches the port that its route names (interface, Core
       call port)
     - ``starvation``: "core 1 thread 200 helper 0000001c completed
       -ETIMEDOUT, 303 cycles after its last beat"
   * - tops, 3, 27
     - ``hdu_call_table.sv:391``
     - Tile 3 core 1's cap for a second issue inverted
     - A core below its cap is not held back, and none passes 13 slots
       (specification, Call table)
     - ``backpressure``: "core 13: threads 133 and 134 waited together for
       port 2 and reached it at cycles 3551 and 3553, expected consecutive
       cycles"
   * - tops, 4, 15
     - ``hdu_clock_divider.sv:36``
     - ``axil_quiet[3]`` stuck at 1 in the divider's hold count
     - The divider passes its phase's ``clk_axi`` edges up to edge 7 of a
       joint reset (interface, Reset behaviour)
     - ``resets`` at seed 2: "axil_phase held between clk edges 6041 and
       6042, so the divider did not pass edge 7 of a joint reset"
   * - ``hdu_top_eco``, 4, 25
     - ``hdu_call_table.sv:127``
     - A slot whose -ETIMEDOUT waits does not await its late response
     - A late response meets a waiting -ETIMEDOUT: counted late, slot freed
       after the writeback (specification, Call table)
     - ``backpressure``: "COUNT_LATE 607, expected 608 (608 late responses
       sent, 0 cleared)"
   * - tops, 4, 103 (control)
     - ``hdu_register_file.sv:167``
     - Bit 6 of ``ROUTE0`` written by every routing-table write
     - A write changes only its own entry (interface, register map)
     - ``axireset``: "read of 100 returned 00000041/0, expected
       00000001/0"

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - R87
     - Mutants, seeds 2 to 4, on ``hdu_tile``, ``hdu_top`` and
       ``hdu_top_eco`` with release 1.2's bench
     - 27 distinct survivors (42 over the nine draws), listed above;
       ``hdu_top_eco`` seed 2 and
       ``hdu_top`` seeds 2 and 3 under the bar of 26
   * - R88
     - ``signoff run --release`` of ``hdu_tile`` at ``184f77e``
     - SIGNOFF PASS, nothing open
   * - R89
     - Mutants, seeds 2 to 4, on ``hdu_tile`` and ``hdu_top_eco`` with the
       final bench
     - Every draw passes; the survivors are the allocator mutant and the
       five that change nothing at the ports
   * - R90
     - Mutants, seed 5, on ``hdu_tile`` and ``hdu_top_eco``, the draw that
       the tests were not written against
     - 29 of 30 and 19 of 20 on each. Survivors: the tile's mutant 16
       (``hdu_call_table.sv:159``, a second response with the same tag on a
       higher-numbered port in the same cycle acts on the slot in place of
       counting as a stray), with no test yet; and the tile's 93 (issue
       gate enable stuck at 1), the ECO'd top's 6 (``gate_override`` stuck at 1) and 105 (the register file's
       ``gate_override`` output stuck at 0), whose port traces equal the
       design's in all twelve runs
   * - R91
     - ``signoff run --release`` of ``hdu_top_eco`` at ``184f77e``
     - SIGNOFF PASS, nothing open, 31 checks passed (67 minutes)
   * - R92
     - ``signoff run --release`` of ``hdu_top`` at ``ebc415a``, whose bench
       is that of ``184f77e``
     - SIGNOFF PASS, nothing open, 30 checks passed (53 minutes)
   * - R93
     - Mutants, seeds 2 and 3, on ``hdu_top`` with the final bench
     - 27 of 30 and 20 of 20 (seed 2), 29 of 30 and 20 of 20 (seed 3); the
       survivors are the allocator mutant and those that change nothing at
       the ports
   * - R95
     - Mutants, seed 4, on ``hdu_top`` with the final bench (at
       ``e1ee3bf``, whose bench is that of ``184f77e``), beside a landing
       trial of ``make ci``
     - 30 of 30 and 19 of 20; the survivor, control mutant 98, is the one
       of ``hdu_top_eco`` at seed 4 (tile 5's ``gate_override_q`` inverted
       in its issue gate's enable), and its port traces equal the design's
       in all twelve runs

The allocator's mutant
----------------------

Mutant 1 of seed 2 inverts bit 4 of port 0's pointer mask where the
allocator finds the tile that holds the port's mark, so port 0's mark is
kept or cleared on the wrong tile when the pointer stands at tile 4 or 5. A
mark only exists after a skip, which needs one tile asking two ports in one
cycle. Three kinds of tests were tried, each compared at the ports with and
without the mutant: sixteen single-port phases on each port with all tiles
and with subsets of three or more, some asking on and off; one tile calling
all three ports together from four pointer settings, for every tile; and
light traffic on all three ports with assembly timeouts of 1 to 4 cycles or
ports ready half of the time. None changed a grant. The first difference is
under the ``workload``'s load, at edge 370, where port 0 takes tile 3 in a
cycle in which the design without the mutant lets port 1 take it first.
There every tile holds 10 to 16 calls, and the order of the ports follows
from the skips of earlier cycles, which the bench could judge only with the
exact cycle at which a freed slot lets a tile ask again and at which a
younger call stands in for one being issued. The documents give neither, so
the mutant stays, as a miss, in ``tests/README.rst`` and the README's known
weaknesses. The draws still pass the bar with it (27 of 30).

Survivors that change nothing at the ports
------------------------------------------

``scripts/mutant_ports.sh`` rebuilt each mutants run's bench with the top's
outputs, and ``u_tile0``'s where the tile is a module of its own, printed at
every ``clk`` edge, and ran each of the twelve runs with and without the
mutant. It reported a difference for a mutant that the bench catches
(``hdu_top_eco`` seed 2, 0: "ports differ", exit 1) before it was used. With
the final bench:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Top ports, twelve runs
     - ``u_tile0`` outputs
   * - ``hdu_tile`` seed 3, 0 (issue gate enable)
     - equal
     - differ only in the issue fields at edges with ``issue_valid`` low
       (1,430 of 2,112 edges in ``virus``)
   * - ``hdu_top_eco`` seed 2, 15 (result register clock inverted)
     - equal
     - not a module of its own in that build
   * - ``hdu_top_eco`` seed 2, 16 (top ``gate_override`` stuck at 1)
     - equal
     - as above
   * - ``hdu_top_eco`` seed 3, 13 (beat-0 register clock inverted)
     - equal
     - as above
   * - ``hdu_top_eco`` seed 4, 98 (issue gate enable, tile 5)
     - equal
     - as above
   * - ``hdu_top`` seed 4, 98 (the same mutant, R95)
     - equal
     - as above

The interface now says that the tile's issue fields are free without
``issue_valid`` (*Masbate-HDU interface*, section Tile ports), which is what
the top relies on.

The clear at its edge
---------------------

The specification now gives the delays from the ports to the counters
(*Masbate-HDU specification*, section Event counters): a stray or late
response accepted at edge A is counted at A+5, and a -ETIMEDOUT loaded into
the writeback register at edge E at E+3, or at L + ``TIMEOUT`` + 5 for a
call whose last beat was at L when its writeback is free. They were read
from the RTL and checked with a probe in the ``credit``, ``stall`` and
``timeout`` runs. The revision-2 bench uses them in place of its own
64-edge lead: the stray stream now requires a read at R after a clear at W
to return exactly R - W, and the ``timeout`` run starts with 21 clears of
``COUNT_TIMEOUT`` and ``COUNT_LATE``, each with one event counted at W-2,
W-1, W, W+1 or W+2, at both ``axil_phase`` values. Two bad revision-2
counters fail only on these checks (``make eco-bench-cases``, 11 of 11):
"COUNT_TIMEOUT read 0 at clk edge 392 after its clear at 382, axil_phase 0,
with one -ETIMEDOUT counted at W, expected 1" and "COUNT_LATE read 0 beside
its clear at clk edge 834, axil_phase 0, with one late response counted at
W-2, expected 1".

Cost of the new tests
---------------------

.. list-table:: Simulated time of the runs that grew (RTL, revision 1 and 2)
   :header-rows: 1

   * - Run
     - Release 1.2
     - Release 1.2.1
   * - ``vectors``
     - 0.4 us
     - 2.2 us
   * - ``backpressure``
     - 3.8 us
     - 8.1 us
   * - ``credit``, ``stall``, ``starvation``
     - 3.3, 2.1, 2.8 us
     - 4.5, 3.3, 4.6 us
   * - ``axireset``
     - 5.0 us (revision 2: 7.5 us)
     - 6.6 us (revision 2: 9.0 us)
   * - ``timeout``
     - 5.9 us (revision 2: 6.0 us)
     - 8.3 us (revision 2: 9.6 us, 8,579 edges)

The twelve runs took 3.6 s together on RTL in the tile's release run R88
and 4.7 s in the ECO'd top's R91, against 4.1 s (R81) and 3.9 s (R79) with
release 1.2's bench; the machine was shared, so these vary by about half a
second. The longest gate-level run of the tile's release run R88
was ``timeout`` at 6.9 s on a loaded machine, against the 10 s that the
bench gives each run; the ECO'd top's longest was ``resets`` at 3.9 s (R91).
``workload`` and ``virus`` are unchanged, so the dispatch figure (2,885) and
the power workload are as recorded, and ``runs/signoff.csv`` needed no new
record.

One value of an existing run moved with the merge of the ``backpressure``
steps: the phase of ``timeout`` in which late responses arrive while every
writeback is held writes ``TIMEOUT`` 32, where release 1.2 wrote 40. The
message of commit ``d58f1ad`` puts the change of that run's trajectory down
to the order of processes; the cause is this value. At 40 the tile's mutant
17 of seed 4 is caught by ``timeout``, and at 32 by the late-response step
of ``backpressure`` alone (R89). No check of the phase depends on the value,
and the release runs R88, R91 and R92 were made with 32, so it stays.

Memory
------

A sampler of ``free`` every 10 s saw at most 35.0 GB in use on the machine
while R88 and R91 ran side by side with two mutants runs and bench builds
(19:19), and at most 34.1 GB while R92 ran beside a landing trial of
``make ci`` and mutants runs (20:25); the largest single process was the
sign-off command's own, at 8.6 GB. A tile's sign-off run beside one of a
top therefore fits in the 47 GB, where two of a top did not (R84).

Clean make signoff (R94)
------------------------

R94 is ``make signoff`` in a fresh clone of commit ``9660bd7``, the
release commit, with its own build folder (a link to a folder under
``/var/cache``) and nothing else running on the machine. ``/usr/bin/time
-v`` timed the whole invocation, and a sampler recorded the machine's used
memory (``free -m``) and its five largest processes every 10 s. The start
and end of each sign-off run are taken from the end time of its
``report.json`` and the longest check time that the run reports.

.. list-table:: R94, one invocation of ``make signoff`` at ``9660bd7``
   :header-rows: 1

   * - Step
     - Time (wall)
     - Result
     - Peak memory in use on the machine
     - Largest process
   * - three layouts, revision 2's sources and synthesis
     - 21:45 to 21:54, 9 minutes
     - each ``final.gds``, ``final.def`` and ``final.v`` of ``hdu_tile``,
       ``hdu_top`` and ``hdu_top_eco`` byte for byte that of the main
       build, whose release runs are R88, R91 and R92
     - 4.0 GB
     - 3.3 GB (layout)
   * - ``signoff run signoff/hdu_tile.toml``
     - 17 minutes (1,024 s)
     - SIGNOFF PASS, 28 passed; not applicable: frozen, macros, antenna,
       rebuilt, levels, faults
     - 18.6 GB
     - 4.8 GB (timing)
   * - ``signoff run signoff/hdu_top.toml``
     - 50 minutes (3,001 s); the constraint checks (exceptions,
       clocks, constrained, sdc) end at 2,994 to 3,001 s and ran alone
       for the last 30 minutes, after drc ended at 1,215 s
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, rebuilt,
       faults
     - 26.3 GB
     - 10.7 GB (the sign-off command)
   * - ``signoff run signoff/hdu_top_eco.toml``
     - 54 minutes (3,257 s); the constraint checks ran alone for the
       last 31 minutes, after drc ended at 1,398 s
     - SIGNOFF PASS, 31 passed; not applicable: antenna, rebuilt, faults
     - 28.9 GB
     - 12.4 GB (the sign-off command)
   * - ``make own-checks-eco``
     - 2 minutes
     - PASS own checks: own-flat-timing own-clock-tree own-vt-mix own-ir
       own-ir-flat own-reset own-scan
     - 2.3 GB
     - 1.6 GB
   * - whole invocation
     - 2 hours 12 minutes (21:45:19 to 23:57:20), exit 0
     - every verdict PASS
     - 28.9 GB
     - 12.7 GB (``/usr/bin/time``, maximum resident set)

The machine used 0.8 GB before the run. The peaks of a tile's run and a
top's run add up to 47.5 GB, the machine's whole memory, though they need
not coincide: R88 and R91 side by side peaked at 35.0 GB in use. The
sequential form of ``make signoff`` kept to 28.9 GB.

Every figure and every item text of the three reports equals that of the
release runs R88, R91 and R92 but for the folder names in the markers'
paths, the RTL simulation time, and the tile's mutant figure: 30 of 30
(100%) in the whole run, which counts the extra run ``timeoutwrap``,
against 29 of 30 at a release. Each of the 43 figures that
``runs/signoff.csv`` records for the three configurations (R64, R67, R79)
is R94's to the digits recorded. The own checks give release 1.2's figures
(R80):

.. list-table:: Own checks on the ECO'd top, R94 against R80
   :header-rows: 1

   * - Check
     - R80 (release 1.2)
     - R94
   * - Flat setup, func, SS
     - +14.0 ps
     - +14.0 ps
   * - Flat hold, func, FF (SS)
     - +2.0 ps (+25.8 ps)
     - +2.0 ps (+25.8 ps)
   * - Flat hold, shift, FF
     - +2.1 ps
     - +2.1 ps
   * - Insertion delay at SS, clk and clk_axi
     - 513.0 ps, 490.3 ps
     - 513.0 ps, 490.3 ps
   * - Skew at SS, block and in a tile
     - 50.1 ps, 22.7 ps
     - 50.1 ps, 22.7 ps
   * - SLVT share, tile and top
     - 4.75%, 12.27%
     - 4.75%, 12.27%
   * - IR sum check, worst placement
     - u_tile0 VDD 1.61%
     - u_tile0 VDD 1.61% (11.25 mV)
   * - IR flat analysis, worst placement
     - u_tile3 VDD 1.13%
     - u_tile3 VDD 1.13% (7.88 mV)
   * - Reset and scan shift
     - pass, 40 chains
     - pass, 40 chains of 55,471 flops
   * - Virus power of the block (the top's run)
     - 136.92 mW
     - 136.92 mW

At 2 hours 12 minutes ``make signoff`` took less than the three hours
planned, so nothing was run beside it to shorten it. The constraint
checks of the two tops ran alone for 61 of its 132 minutes; when they
started is not in the reports.

The allocator's miss in signoff/pending
---------------------------------------

The issue of this release puts a target that three well-founded attempts
miss into ``signoff/pending`` with its best figure and cause. The
allocator's mutant 1 of seed 2 is such a target: it is neither caught nor
shown to change nothing at the ports, after the three kinds of tests above.
Its row has the project's own key, ``tests:mutant_draws:seed2_allocator_1``,
which names no configuration and no check, so it opens nothing in a
sign-off run; the draws pass their bar with the mutant alive (27 of 30 at
seed 2 on both tops). The release runs were made again with the row in
place, at ``c4127b9``, whose testbench, design and flow are those of
``9660bd7``:

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - R96
     - ``signoff run --release`` of ``hdu_tile``
     - SIGNOFF PASS, 28 passed, nothing open (20 minutes)
   * - R97
     - ``signoff run --release`` of ``hdu_top_eco``, beside R96 and then a
       landing trial of ``make ci``
     - SIGNOFF PASS, 31 passed, nothing open (62 minutes)
   * - R98
     - ``signoff run --release`` of ``hdu_top``, beside the landing trial
     - SIGNOFF PASS, 30 passed, nothing open (52 minutes)

