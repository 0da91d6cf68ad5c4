.. ==============================================================================
.. collision_stop.rst: record of the memory models' collision stop
.. ==============================================================================

==========================================
Memory collision stop
==========================================

A write and a read of one address at one edge are undefined in the memories
(specification, sections 3.2 and 4). The memory models stop the run at such
an access once the core reset has acted, and the read returns the inverted
word at every edge. These runs show the stop on deliberate collisions and
every testbench run passing on the design as it is. The runs are named K1
and later; CI runs keep their own numbers.

1 The stop and its arming
=========================

Each model counts the rising edges of the enclosing ``vsu``'s ``clk`` at which
its ``rst_n`` is low. From the edge after the third, the two synchronizer
stages have cleared the core's state, and an access with both ports selected,
port 0 writing, at one address stops the run with the model's message. The
count needs the define ``VSU_CORE_RESET``, which the testbench entries of the
design files and the project's file lists give. Without it the model names
nothing outside itself, as sign-off's macros check needs to read it alone,
and the stop holds from the first edge, so a run that lacks the define can
only stop earlier, never pass a collision unseen.

A run that never asserts ``rst_n`` has no armed stop: the scan shift (with
``rst_n`` held high and ``test_mode`` at 1) and the reset runs that assert
``hresetn`` alone, where the core runs on from its random start. An access
with an unknown select or address does not stop the run.

2 Run K1: the stop on deliberate collisions
===========================================

``make check-collision`` on release 3.1's tree (``lp91``, 11.0 ns), in the
build of main:

::

    check-collision: before_reset: not stopped
    check-collision: after_reset_rf: stopped at u_rf: write and read of address 42 at one edge at 54.0 ns
    check-collision: after_reset_imem: stopped at u_imem: write and read of address 42 at one edge at 54.0 ns
    check-collision: no_define: stopped at u_rf: write and read of address 17 at one edge at 18.0 ns
    check-collision: four-slot copy: stopped at u_rf0.u_macro: write and read of address 256 at one edge at 2360.2 ns

The first four runs are of the check bench, which drives one model of each
macro under a stand-in ``vsu`` level: the access at every edge before
``rst_n`` falls and at the first two edges of the reset, the access in each
model at the fourth edge of the reset, and the first case without the
define. The last is the testbench's ``latency`` run on a copy of the RTL
whose threads issue every four slots instead of five, where a thread's
dependent instructions read register 0 of thread 0 (address 256) at the
edge of its write.

The four-slot copy was also run by hand at 12.0 ns on nine of the eleven
testbench runs, with the models of commit a2fbbd3, whose stop differs only
in needing no define: ``latency`` stopped (address 256) and ``random`` stopped
(address 487 at 84,582.2 ns); ``workload``, ``transform``, ``ops``,
``threads``, ``ahb``, ``race`` and ``reset_core`` ran to BENCH PASS, so the
spacing of five slots is held by those two runs alone.

The check was seen failing on bad models: with the models of commit fd60870,
which invert the word and never stop, ``after_reset_rf`` is not stopped (and
the four-slot copy's ``latency`` run prints BENCH FAIL on unknown results but
ends with the simulator's exit 0); with the count starting at three, so that
the stop holds from the first edge even with the define, ``before_reset`` is
stopped.

3 Runs on the design as it is
=============================

With the models changed, the following ran on release 3.1's RTL or layout
(``lp91``) unless another variant is named:

* With the first form of the change (commit a2fbbd3), sign-off's function
  group (lock, design, bench, coverage, mutants) on the RTL in the build of
  main: PASS, 15 bench items, mutants 29 of 30 and 19 of 20 caught. The
  eleven testbench runs by the project's simulator on ``lp91``'s tree and
  the reset runs on the RTL (both resets from X, each reset alone from three
  random starts) passed; the reset runs passed again with the define.
* Run K3, ``make signoff`` from a clean checkout of commit 4ad8713 (build
  and sign-off, 47 min 3 s): SIGNOFF PASS ``vsu_lane-lp91`` (29), but ``vsu-lp91`` failed
  its macros check, which reads each model alone as its top, where the
  reference to the enclosing ``vsu`` could not be resolved. Every other
  check passed, the gate-level runs of the top (24 items) among them. The
  models then got the define.
* Probe P1, sign-off's bench, macros and gate-level groups on K3's build
  with the define (3 min 4 s): 16, 15 and 24 items passed; the define
  reached the bench and both gate-level builds but not the macros check. The
  routed top's gate-level bench was then built again without the define,
  so that the stop held from the first edge: none of its 48 runs (twelve
  testbench runs from three random starts and from all ones) stopped.
* Run K4, ``make signoff`` on K3's build at commit d34bf8f: the lane's
  gate-level runs failed, 0 of 20, because the lane's design file gave no
  define: every run from all ones stopped at ``u_rf0.u_macro``, address
  255, between 0.2 and 11.2 ns, before the core reset had acted. The top
  passed 31 checks, its macros and gate-level runs among them, and failed
  only the levels check on the lane's verdict; every project check passed.
  The lane's design files got the define.
* Run K5, ``make signoff`` on K3's build at commit 5069b95 (27 min 16 s):
  SIGNOFF PASS ``vsu_lane-lp91`` (29) and ``vsu-lp91`` (32), the record
  compared, every project check passed. Setup +0.114 and +0.582 ns, hold
  +0.141 and +0.104 ns, power 62.985 mW and clock 4.511 mW, as run W8.
* ``make test-bin91``, ``test-cr1`` and ``test-im512`` on commit 5069b95
  passed 3, 3 and 2 steps, with release 3.0's user-mode run on its netlists
  and change request 1's function sign-off, mutants, equivalence and frozen
  checks.
* Run K6, ``make VARIANT=wide83 signoff`` from a clean checkout of commit
  5069b95 (build 21 min 16 s, sign-off 30 min 11 s): SIGNOFF PASS
  ``vsu_lane-wide83`` (29) and ``vsu-wide83`` (32), the record compared,
  every project check at five corners passed; power 60.465 mW and clock
  4.195 mW, as run W7.
* Run K7, ``make VARIANT=im512b signoff`` from a clean checkout of commit
  5069b95 (build 17 min 43 s, sign-off 23 min 29 s): SIGNOFF PASS
  ``vsu_lane-im512b`` (29) and ``vsu-im512b`` (32), the record compared,
  every project check passed, the power sum included; power 70.326 mW and
  clock 4.661 mW, as run Q3.
* CI25 on commit 4ad8713 passed its 12 steps in 21 min 40 s beside run K3,
  CI26 on commit d34bf8f in 22 min 49 s, and CI27 on commit cea39b5 in
  17 min 20 s, each with an empty HOME.

4 Not checked
=============

* No run starts a collision before reset at the top level: with the stop
  held from the first edge, the 48 gate-level runs on run K3's routed top
  (probe P1) and 16 random-start reset runs of the RTL
  (seeds 1 to 8, each reset alone, with a probe copy of the models that
  printed every such access) met none. Only the lane's gate-level runs from
  all ones, with the RTL top, do (run K4), so the arming is exercised there
  and by the check bench.
* The scan shift and the runs that reset the fabric alone have no armed
  stop, and an access with an unknown select or address is not stopped
  (section 1).
* Releases 1.0, 2.0, 2.1, 3.0 and 4.0 (``base``, ``compact``, change
  request 1, ``bin91``, ``im512``) were not signed off again with the new
  models. Sign-off's function group ran on their RTL: 1.0's, which 2.0
  keeps, in the test command's first step, 2.1's in ``make test-cr1``,
  3.0's in ``make test-bin91`` and 4.0's in the test command. None of their
  layouts changes with a model.
