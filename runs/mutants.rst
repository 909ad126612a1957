Mutants
=======

The first mutant run on the passing testbench (``signoff run --only
mutants,coverage``, commit cb2a6b2) caught 24 of 30 mutants over all modules
and 15 of 20 in control logic, against bars of 26 and 14. Coverage was 99.2% of
lines and 97.7% of branches.

Each survivor was applied by hand to a copy of the RTL and traced at the ports.
Those that changed a port output got a test:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Test that now catches it
   * - ``cand_pos`` bit stuck in the cover comparison
     - ``edges``: nine candidates one row and one column from a match, on either side
   * - ``boundary && next_valid`` inverted in the predictor
     - ``edges``: labels two columns off the side edges, so the next region's mask matters
   * - ``scan_mask[24]`` and ``[51]`` stuck at 0
     - ``edges``: the table grown so that slots 24 and 51 are the last live slots
   * - ``collar_on`` stuck at 0 in one macro's BIST collar
     - ``mbist_fault``: twelve MBIST sessions, each with a stuck bit in one macro
   * - a data bit lost when a word pair is split by a gap
     - ``framing``: one-cycle gaps after the even words of tracked rows

After these, and after the RTL changes of the timing and power runs redrew
part of the sample, the run at RTL freeze catches 25 of 30 over all modules
and 19 of 20 in control logic. The five survivors over all modules change no
port output under any stimulus that the specification allows, which was
checked by tracing every port at every edge of all twelve runs and eight more
random seeds on the mutated and the original RTL:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no port shows it
   * - ``pass <= cur_last_pass`` stuck in the load of the selected rows
     - the extra loads happen in idle passes, whose lane results are discarded
   * - request synchronizer's second stage never reset
     - the minimum reset of three cycles always clocks it to its reset value,
       and the core holds off acknowledges for 16 cycles
   * - ``bist_loaded`` of a table collar never reset
     - the collar clock runs in reset and reloads it from a reset flop before
       the first compare
   * - a constant bit of the pass row table
     - reachable only with a predicted column of 249 or 250, above the largest
       track column of 248
   * - a rejected candidate going to the hold state
     - it adds one cycle per rejected candidate, inside the ready bound, and the
       specification fixes only that bound

The all-modules bar stayed open at 25 of 30.

Exact ready edge
----------------

The hold-state survivor changes only the cycle at which the tracker is ready,
which the specification gave as an upper bound. The specification now fixes
that edge exactly (Schedule), from the candidate checks, the queue of three
template jobs and the template engine's 8 or 9 reads a job. The reference
model follows the same rules, and before any test was written it was compared
with the RTL's ready edge in every tracked frame of the twelve runs (66 frames,
no difference). The ``framing`` run now sends headers at exactly the ready
edge after 16 rejected candidates, after a mix of accepted and rejected ones
and after regions alone, and one edge early twice, which must be refused.
With the hold state one cycle is added for every rejected candidate, the header
at the ready edge is refused and the frame's records are missing::

    error at 836059875 ns, edge 114529: record 104 (02b1403715000028) missing at edge 114528

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
   * - RTL freeze
     - 25 of 30
     - 19 of 20
   * - Exact ready edge (``signoff run --only design,bench,coverage,mutants``)
     - 26 of 30
     - 19 of 20

The hold-state mutant (number 29 of the draw) is caught by ``framing``. The
four survivors over all modules are the two above on the pass tables of the
window fetch and the two reset faults.

Reset faults
------------

Both reset survivors sit in logic that is clocked while its reset is
asserted: the request synchronizer is always on, and the table collar's clock
runs in reset (``collar_on`` resets to 1). A reset of the specified minimum
length gives each at least two edges, which load the reset value from a
stage that is itself reset, so no port shows the fault. Three tests were tried:

#. each reset alone at exactly its minimum length, four times from a random
   point of ingest or tracking, with every reset value that the ports show
   checked afterwards (``resets``);
#. a core reset in each of 20 cycles of a settings transfer and a ring reset
   in each of 12 ring cycles, so that resets meet a pending request
   (``resets``);
#. core resets that follow marches over the table macros (``mbist``,
   ``mbist_fault``, twelve sessions).

No run fails under either mutant. Whether the flop held 1 at each of these
resets was not traced. A check of each flop's value in the cycle in
which the reset asserts would catch both, but the sign-off's bench drives the
ports alone and its mutants are simulated on a flattened netlist, so such a
check cannot run there. Both stay survivors.

Release 1.2
-----------

The ingest's data isolation redrew part of the sample. The sign-off with
``--record`` on the release 1.2 layout (run ``f1``) catches 27 of 30 over all
modules and 19 of 20 in control logic. The three survivors over all modules
are the two reset faults above and the constant bit of the pass row table
(``PASS_FIRST_ROW`` in the window fetch); the control survivor is the table's
write enable stuck at 1 (``u_table``), which was a survivor before.

Release 1.4
-----------

The bank pair gates redrew part of the sample. The sign-off with ``--record``
on the release 1.4 layout (run ``r14``) catches 26 of 30 over all modules,
the bar, and 19 of 20 in control logic. The survivors are the three above and
a new one: ``mbist_mode`` held at 1 in the request of a bank pair gate
(``pair_req`` in ``rtl/pebble_trk.sv``). It keeps that pair's gate open
outside MBIST, which changes the power and no port. The RTL assertion on idle
pairs (``a_pair_quiet``) fails on such a gate in every bench run, as gates
that never close showed, but the mutants are simulated on a netlist from
which synthesis leaves the assertions out, and no port-level test can see a
gate that opens too often. It stays a survivor. The control survivor is the
table's write enable stuck at 1, as before.

Release 1.5
-----------

The patched RTL of release 1.5 draws the same 30 mutants over all modules
and the same survivors: mutant 0 (``pass <= cur_last_pass`` held at 1 in the
window unit's select load) and the four of release 1.4. The three planted
faults in the record's displacement field each fail the patched bench
(``signoff/pebble_trk_eco.toml``, ``[[fault]]``).

The sign-off replaces mutant 0 only when its proof ends, and in most runs of
release 1.5 it did not: proved in ``eco-w1``, unproved in ``eco-w2``, in the
CI clone at 14d336b and in both configurations of ``rel15``, where its proof
logs are empty while every other mutant's proof ends with a verdict. The bar
of 26 of 30 then reads 25, with no test that could catch an equivalent
mutant. The mutant bar of both configurations is therefore pending with a
``tool:`` reason (below, Mutant 0's proof), and ``make check-mutant-trace``
stands in for the proof: it runs all twelve bench runs on the RTL and on a
copy with the mutation, and compares every output port at every falling
clock edge.

.. list-table::
   :header-rows: 1

   * - RTL
     - Runs
     - Samples compared
     - Differences
   * - release 1.4 (``rtl/``)
     - 12
     - 948,659
     - 0
   * - release 1.5 (``build/eco/rtl``)
     - 12
     - 978,432
     - 0
   * - release 1.4 with ``pass < cur_last_pass`` instead (the bad input)
     - 12
     - 804,880
     - 3 runs differ

This compares the bench's stimulus only, so it is weaker than the proof that
it stands in for.

Mutant 0's proof
----------------

The sign-off writes the command line of every prover run beside its log
(``mutants/proofs/*.log.cmd`` in the run's folder). Each proof runs under a
processor-time limit that is part of that command line::

   prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif spread0.blif; strash; scleanup; &get; &lcorr; &scl; &put; pdr'

The limit is 20 s in every run on record, at ``patience = 3`` (runs
``release-1.4a`` and ``release-1.4b``) and at ``patience = 10`` (every run
since commit d22ad8c). ``patience`` scales the command's wall-clock
time-outs and never reaches this limit. For mutant 0 the step that decides is
the property proof on the model named ``spread0``. In every run where the
mutant was replaced, that log ends with ``Property proved`` after 9.5 to
15.1 s by the prover's own clock. In every run where it survived, the log is
empty or stops in the middle of the prover's progress table, and the further
proofs of mutant 0 end the same way. A process that reaches the limit is
killed by the kernel and loses the output that it had not yet written, which
explains the empty logs. Repeating the command with the limit, beside a whole
sign-off run, gave exit status 137 (killed) and an empty log three times out
of three. The longer time-outs of commit d22ad8c therefore never reached this
proof. The passing release run after that commit proved it because that run's
proof happened to end inside 20 s.

.. list-table:: Runs and the proof of mutant 0
   :header-rows: 1

   * - Run
     - RTL
     - ``spread0`` log
     - Mutant 0
   * - ``rel14b``, ``release-1.4``, CI clone (release 1.4), ``eco-w1``,
       ``m22-14``, ``m22-14b``, ``release-1.5b``
     - release 1.4, patched (``eco-w1``, ``release-1.5b``)
     - proved, 9.5 to 15.1 s by the prover's clock
     - replaced
   * - ``release-1.4a``, ``release-1.4b``, ``rel15`` (both), two CI clones
       (release 1.5), ``eco-w2``, ``release-1.5``, ``m22-15``, ``m22-15b``,
       ``eco-w3``, ``release-1.4c``
     - release 1.4 and patched
     - empty, or cut off after 3.4 s of progress
     - survivor, 25 of 30

Runs ``m22-14``, ``m22-14b``, ``m22-15`` and ``m22-15b`` are ``signoff run
... --only mutants -j 6`` of both configurations, two at a time. The model
files are removed by the run once the proof is over, so during those runs they
were kept through hard links. The proof was then repeated on them without
the limit, with the same prover command, and timed::

   /usr/bin/time -f '%U %S %e' yosys-abc -c 'read_blif spread0.blif; strash; scleanup; &get; &lcorr; &scl; &put; pdr'

Processor time is user plus system time, the quantity that the limit counts.
"Quiet" runs had nothing else on the machine (load average below 1 after
the first three); "beside" runs were made once a minute during the whole
sign-off run ``eco-w3`` (load average 3 to 18).

.. list-table:: Processor time of mutant 0's proof, 15 cores, 2.0 GHz
   :header-rows: 1

   * - Model
     - Condition
     - Repeats
     - Processor time (s)
     - Over 20 s
   * - release 1.4 RTL
     - quiet
     - 9
     - 15.5 to 24.2, median 18.6
     - 3
   * - release 1.4 RTL
     - beside ``eco-w3``
     - 12
     - 18.4 to 23.5, median 21.3
     - 9
   * - patched RTL (release 1.5)
     - quiet
     - 9
     - 15.0 to 24.5, median 18.2
     - 3
   * - patched RTL (release 1.5)
     - beside ``eco-w3``
     - 12
     - 19.0 to 26.4, median 21.6
     - 11

The proof does the same work each time (the same invariant of 266 clauses on
the release 1.4 model), yet its processor time varies by more than half from
one repeat to the next with nothing else running, and the load of a sign-off
run adds about 3 s to the median. The mutant's fate in a run is thus decided
by the speed of the machine during one proof, not by the design or by the
sign-off's settings. No core count keeps the proof inside its limit: one in
three quiet repeats went over it. The ``tool:`` rows of both configurations
state this cause; ``make check-mutant-trace`` still stands in. The release
runs made after these measurements, one configuration at a time with nothing
else on the machine and at ``-j 8``, are in ``runs/signoff_release.rst``
(Release 1.5): the proof was stopped in ``release-1.4c`` and ended in 9.5 s
in ``release-1.5b``.
