CI time: the parts of make ci side by side
==========================================

CI runs ``make ci`` from ``.ci/run`` at ``NUM_CORES=8``. Up to 97817e3 its
parts ran one after the other, and the rehearsal of session 15 took 1,849 s. We
timed each part alone from a fresh clone of 97817e3 at three threads (the
"before" column below). The top's signoff run takes 1,866 of the 3,124 s, and
its mutants take nearly all of that: 5,393 s of CPU at ``-j 3``. Each of the 50
mutants first gets a proof attempt (about 30 s by the times of its logs), then
runs the bench until a run fails. Fifteen of them reach the workload (1.05
million cycles), and the seven survivors run all five runs. Nothing of this can
be set from the project without changing the bench or the test list. The
slice's flow, from synthesis to the top's early run, is the other long chain,
984 s at three threads, and nearly all of it runs on one thread.

So ``make ci`` now starts a parallel make (``-j 3``) with the top's signoff run
first, at ``NUM_CORES - 2`` jobs. Everything else runs beside it in two slots
of one thread each, which keeps the whole run at ``NUM_CORES`` threads. The
slice's flow goes first in those slots, with the model tests, the vector check,
the slice's signoff run and the slice's early run fitted in beside it. The
top's early run waits for all of them and then takes both side threads. The
flow gates and the placement report no longer hold up the next stage, so they
run beside it. The stage commands and their stamps are unchanged, so an
existing build folder does not rerun any stage. Only the order in which make
runs them has changed. In the build folder of the profile (97817e3), ``make -j
3 synth-top`` with the new Makefile found every stage up to date. The floorplan
check reads the newest placed database unless it is told which one, and in the
parallel run the detailed placement may already be written, so CI now names the
globally placed database that it checked before. ``.ci/run`` prints the time of
``make ci``.

Rehearsals
----------

Both rehearsals ran the files of eb662ef from a fresh clone, with an empty HOME
and only PATH, FLOW_HOME, PDK_ROOT and ``CI=true`` set, through ``bash
.ci/run``. Other jobs shared the machine both times. During ci-rehearsal-1 they
used up to twelve of the 15 cores (load average 14 to 20 for its first 15
minutes, our eight threads included). During ci-rehearsal-2 a routing job used
five cores for the first ten minutes, and later two or three cores went to
other jobs (load average 9.2 to 13.6). Every check passed, with the same
verdicts as before::

    ci-rehearsal-1:  ci: make ci passed in 1327 s
    ci-rehearsal-2:  ci: make ci passed in 1077 s
    PASS  mutants      2 of 2 items passed, 1075 s        (top)
    PASS  bench        9 of 9 items passed, 76 s
            note: the runs took 103 s in all; over 40 s makes gatesim and mutants slow
    OPEN  exceptions   2 of 3 items passed, 146 s        (top early run, its pending row)

.. list-table:: Parts of make ci, before alone at three threads, after in ci-rehearsal-2
   :header-rows: 1

   * - part
     - before (s)
     - after: threads
     - after (s)
     - after: done at (s)
   * - model tests
     - 6
     - 1
     - 5
     - 
   * - vector check
     - 20
     - 1
     - 28
     - 
   * - slice signoff run (design, bench, coverage, mutants)
     - 129
     - 1
     - 337
     - 339
   * - top signoff run (design, bench, mutants)
     - 1,866
     - 6
     - 1,075
     - 1,076
   * - slice synthesis
     - 96
     - 1
     - 96
     - 96
   * - slice floorplan
     - 104
     - 1
     - 102
     - 231
   * - slice global placement, then its gate
     - 187
     - 1
     - 180 + 24
     - 409, 435
   * - floorplan check
     - 4
     - 1
     - not timed
     - 
   * - slice early run
     - 115
     - 1
     - 160
     - 596
   * - slice detailed placement, gate, report
     - 218
     - 1 each
     - 150, 48, 24
     - 561, 643, 667
   * - slice timing views (slow, fast, typical)
     - 96
     - 1
     - 96
     - 656
   * - top synthesis
     - 130
     - 1
     - 114
     - 780
   * - top early run
     - 153
     - 2
     - 147
     - 928
   * - make ci
     - 3,124 in sequence (1,849 at 8 threads)
     - 8
     - 1,077
     - 

In ci-rehearsal-2 the top's signoff run set the time. Its mutants started after
181 s (the mutated bench's build and its two runs without a mutant) and their
last run ended at 981 s. The side slots were done at 928 s. In ci-rehearsal-1
the loaded machine stretched both: the top's run took 1,325 s and the side
slots 1,178 s. On a machine of its own, as CI has it, we expect less than the 1,077 s
of ci-rehearsal-2, since the top's 5,393 s of CPU at ``-j 3`` come to about
900 s when spread over six jobs. That is not measured.

What did not help
-----------------

- Compiler optimization of the bench. signoff builds it with ``-O1``. We built
  the top bench ourselves with the same Verilator options and the project's own
  cell and SRAM models, and ran the workload alone: 24.9 s at ``-O1``, 25.4 s
  at ``-O2`` and 23.8 s at ``-O3``, with 77, 108 and 162 s of compile. The
  difference is within the noise of a shared machine, and the project has no
  setting for it anyway.
- A threaded model. With ``--threads 2`` the workload took 60.6 s (121 s of
  CPU), against 24.9 s on one thread.
- Caching the bench's build within the run. The design check only writes JSON,
  and the bench, the coverage and the mutated benches are different builds, so
  no build is repeated that a cache could share.
- More threads for the flow. Global and detailed placement took 2.7 and 2.4 min
  at three threads (before) and 3.0 and 2.5 min at one thread (ci-rehearsal-2),
  because most of their work runs on one thread.

Not done: the three timing views of the slice could run at the same time, but
each stage's stamp includes the stamp before it. Starting them from the placed
database would change the stamps of the views and of the top's synthesis, so
every build folder would rebuild the top. That would save about 60 s. A run
added to the top bench adds its length to every surviving mutant and to every
mutant it does not catch first, so the margin shrinks as the bench grows.

Open: the top bench's five runs took 103 s inside signoff, against the 40 s that
keeps gate-level and mutant runs short. Repeated alone from its command file,
signoff's build of the workload ran in 37.1 s, against 24.9 s for our own build
with the project's models, and our own build took 66.8 s for all five runs. With
the workload kept at one full-batch timestep, the simulator options cannot
bring the bench to 40 s.

With the survivor tests
-----------------------

The new survivor tests add a sixth top run (``queue``) and lengthen three
others (``doc/verification.rst``). ci-rehearsal-3 ran ``.ci/run`` with an empty
HOME on a fresh clone of 1f23b62 at NUM_CORES=8 while the top's placement ran
beside it at eight threads, and passed in 958 s (``ci: make ci passed in 958
s``). The top's mutant check took 897 s of it. We read the shorter time as
the survivors' share: with 29 of 30 mutants caught, fewer of them run the
whole bench, but the load beside the two rehearsals differed, so they do not
compare exactly.

ci-rehearsal-4 ran the same way on a fresh clone of e859743, beside the top's
detailed route at ten threads, and passed in 738 s.

ci-rehearsal-6 ran ``.ci/run`` on a fresh clone of c244858 with an empty
HOME and a bare environment (PATH, FLOW_HOME and PYTHON_EXE only) at
NUM_CORES=8, with nothing else on the machine, and passed in 598 s (``ci:
make ci passed in 598 s``).

ci-rehearsal-7 ran ``.ci/run`` the same way on a fresh clone of 4adb0e8, with
PATH, FLOW_HOME and PDK_ROOT in its environment, and passed in 582 s.

With the five fault runs and top coverage
-----------------------------------------

ci-rehearsal-8 ran ``.ci/run`` the same way on a fresh clone of 9dd32e9, which
adds ``coverage`` to the top's CI run and five runs to the top bench. It ran
beside the slice's last stages and the top's floorplan and placement at twelve
threads, and passed in 1,603 s (``ci: make ci passed in 1603 s``). Its top run
took 190 s for the bench (15 of 15 items), 212 s for coverage (97.6% of lines,
96.6% of branches) and 1,403 s for mutants (29 of 30 and 20 of 20). The load
beside it was heavier than for ci-rehearsal-7, so the two times do not compare,
and CI was not timed alone.

With the park sweep
-------------------

ci-rehearsal-9 ran ``.ci/run`` the same way on a fresh clone of f27b5d2,
which adds ``park_fill_sweep`` to the top bench, at nice 19 beside the top's
clock-tree and global-route stages at twelve threads. It passed in 1,834 s
(``ci: make ci passed in 1834 s``). Its top run took 247 s for the bench (16
of 16 items, 259 s of run time), 308 s for coverage and 1,832 s for mutants
(29 of 30 and 20 of 20, survivor 30 as before). The mutant check is most of
CI's time, and the new run is one of the longest that each surviving mutant
runs to its end.

With the placement fence
------------------------

ci-rehearsal-10 ran ``.ci/run`` the same way on a fresh clone of f53286a,
which adds the top's placement fence (not run by CI), at nice 19 beside the
slice's layout stages at six threads on a new machine. It passed in 1,660 s
(``ci: make ci passed in 1660 s``). Its top run took 199 s for the bench (16
of 16 items, 245 s of run time), 279 s for coverage and 1,658 s for mutants
(29 of 30 and 20 of 20, survivor 30 as before). The top's early run reported
its ``exceptions`` check OPEN, as in every CI run since the chains are
stitched at placement: 5 of 38 exceptions match no path in the synthesized
netlist.
