The fenced top in the build (clean-6 and clean-7)
=================================================

clean-6 and clean-7 are the fourth and fifth rebuilds of the top for the
RTL of e14b8e8, each on a new machine whose build folder started empty. Their
aim was to run the top through the flow's own stages with the placement
fence of 77aa016, to its sign-off. Neither reached it, because the chain
from an empty build folder is longer than a session. This record gives what
ran and where each stopped.

clean-6
-------

clean-6 ran the flow of f53286a. ``make views-slice NUM_CORES=6`` took 58
minutes (global route 3.1, detailed route 18.7, post-route stage 13.2, final
stage 2.5 minutes), and ``make signoff-slice NUM_CORES=3`` 16 minutes. It
ended in SIGNOFF PASS with 29 checks, every one of the 18 recorded figures
equal to slice-signoff-5's, setup +2.077 ps and hold +9.177 ps. ``make
views-top NUM_CORES=12`` then ran the floorplan (2.1 minutes), the placement
(about 13 minutes) and the clock tree, and had started the global route 47
minutes after its own start, when the session ended and the machine was
replaced. Its logs and databases went with the machine, so only these figures
remain, and nothing of its top is compared below.

clean-7: slice
--------------

clean-7 ran the files of 424ae7f on a machine of 15 cores at 2.0 GHz, on
which every stage took longer than on the machines of clean-5 and clean-6.
``make views-slice NUM_CORES=14`` took 84 minutes:

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis, floorplan, global placement, detailed placement
     - 2.9, 2.4, 4.0, 3.6
   * - gates and report of the placement
     - 2.1
   * - clock tree
     - 5.2
   * - global route
     - 4.5
   * - detailed route
     - 29.2
   * - post-route stage
     - 20.9
   * - final stage, views (slow, fast, typical)
     - 4.7, 1.0, 0.9, 0.9

``make signoff-slice NUM_CORES=3``, beside the top's floorplan and
placement, took about 29 minutes and ended in SIGNOFF PASS again, with the
same figures as clean-6 and slice-signoff-5::

    PASS  record       18 of 18 items passed, 0 s
    figures: ... synth_cells=23851 ... wire_length_um=1.3352e+05 power_mw=29.673 period_ns=0.909 setup_slack_ns=0.002077 hold_slack_ns=0.009177 timed_endpoints=25669 ...
    SIGNOFF PASS herse_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The detailed route at 14 threads thus gave the same slice as at 6.

clean-7: top
------------

``make synth-top NUM_CORES=1`` ran beside the slice's route (3.4 minutes,
47,343 cells), then ``make views-top NUM_CORES=12``:

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - floorplan and its SDC
     - 4.8, 0.6
     -
   * - placement with the fence
     - 39.0
     - global placement 27.5 minutes at 2.2 cores on average
   * - placement gate, report
     - 8.9, 1.1
     - GATE PASS, 68,446 instances; 52,519 cells, setup +7.0 ps at SS, hold
       -11.0 ps at FF, as clean-5
   * - clock tree
     - 34.0
     - 214 series buffers removed, 394 balance pads, 453 hold buffers, as
       fence-e2; setup +11.9 ps at SS, hold -3.2 ps at SS and -29.5 ps at FF
       before the global route's repair
   * - report of the clock tree
     - 1.1
     -
   * - global route and its repairs
     - 62.8
     - no overflow after 12 extra passes (router 35.6 minutes), 1,576,020 um;
       after the stage's slew and hold repair setup -13.24 ps (TNS
       -20.15 ps) and hold +20.01 ps, as fence-e2
   * - detailed route
     - over 96
     - 20,057 violations after the first pass (49.2 minutes), as fence-e2;
       the second pass was at 70% with 6,727 violations after 46 minutes
       when the round ended

The placement, the clock tree and the global route repeat clean-5's
placement and fence-e2's clock tree and global route in every figure read
here, so the flow's own stages give the trial's database.

Where it stopped
----------------

The round ended with the top's detailed route in its second pass, about
five and a half hours after the slice's synthesis started, and its
database went with the session. The post-route stage, the mend, the final
and views stages, the top's sign-off run, flat timing and IR, the
gate-level runs and the own scripts did not run on the mended top, so its
timing after extraction is still not known.

From these stage times, the chain from an empty build folder on this
machine is about ten hours: the 84 minutes of the slice, about four hours
of the top up to its detailed route, its detailed route (fence-e2's took
54.2 minutes at 14 threads on a faster machine, this one 49 minutes for
its first pass alone), and then the post-route stage (44 to 119 minutes
on earlier runs), the mend (about 65), the final stage with views (about
15) and the top's sign-off run (about 40), each likely longer here. That
is longer than a session, and every session so far has started on a new
machine with an empty build folder.

No picture was drawn, since the placement is fence-e2's, which
``top_route17.png`` shows.
