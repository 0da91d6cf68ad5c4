.. ==============================================================================
.. design_review.rst: review findings of the plan and their tests
.. ==============================================================================

=========================
Chongqing-VSU plan review
=========================

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Each row below gives the failing case that was found,
its severity, the fix now in the specification (or the reason for none), and the
test or run that covers it. Testbench runs are named by their ``+test``
argument. A second reading of the plan added rows 13 to 17.

1 Findings
==========

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - The DP tree started at edge 5, the edge at which the lanes register
       ``prod``, so a DP4 could only be written at edge 9 or 10 and met the
       ``src2`` read or the write of another slot.
     - serious
     - Two registered tree stages at edges 6 and 7. Every class has its result
       registered at edge 7 and writes at edge 8.
     - Testbench run ``latency`` (hazard case: a DP4 followed four slots later
       by a MAD of another thread, and a DP4 with a MUL to a temporary in the
       next slot). Placed timing of both tree stages and of the edge 7 to 8
       write path.
   * - 2
     - With six threads and one-attribute vertices, the fetch unit's rotation
       named thread 0 again while it was still loading, and ``in_ready`` let
       the new vertex overwrite the running one.
     - serious
     - ``in_ready`` is a flop that means only room in the input buffer. The
       head attribute waits while its thread is LOADED or RUNNING.
     - Testbench run ``threads`` (one-attribute vertices from reset, every
       output checked), at ``THREADS`` = 8 in sign-off and 6 in the project's
       own run.
   * - 3
     - ``slot_cycles`` counted cycles per slot and was 2.0 by definition.
     - serious
     - ``slot_cycles`` divides the cycles of a steady-state window by the
       slots actually used, and the transform run reports ``vertex_cycles``.
     - Testbench runs ``workload`` (goal ``bench_slot_cycles`` at most 2.0) and
       ``transform`` (10). Eight threads fill every slot with either a five- or
       a six-slot spacing, so a six-slot sequencer is caught by the exact
       latencies of run ``latency`` (four DP4 of one thread 10 cycles apart).
   * - 4
     - A thread ID at or above ``THREADS`` addressed past the register map and
       wrapped onto the constants.
     - serious
     - Such an attribute is dropped with no write, STATUS.BAD_THREAD records it,
       and ``THREADS`` is readable over AHB.
     - Testbench run ``threads`` (every ID from ``THREADS`` to 15, then a
       program that reads every constant).
   * - 5
     - Transfers were lost in the first cycles after a reset ended, and an
       attribute offered during the core reset was handshaken and lost.
     - serious
     - The AHB slave takes ``hresetn`` directly. ``in_ready`` and ``out_valid``
       are flops held at 0 by the synchronized core reset.
     - Testbench runs ``reset_core``, ``reset_fabric`` and ``reset_both``.
   * - 6
     - No macro orientation turns every register read bus toward the spine.
     - minor
     - Lower row N, upper row FS, channels sized from the pin counts, a buffer
       at every ``dout`` pin.
     - Congestion map at global route of the first placed top. Placed timing of
       the read paths.
   * - 7
     - The half-cycle read budget was given as 4.5 ns.
     - minor
     - The budget is 3.8 ns after macro delay, derate, uncertainty, setup, skew
       and OCV.
     - Placed and routed timing of every read path at the slow corner.
   * - 8
     - ``THREADS`` moves the cell count by about 0.5%.
     - minor
     - ``THREADS`` is set from the first synthesis, and the planned size is
       corrected in the documents where needed.
     - First synthesis at ``THREADS`` = 6, 7 and 8.
   * - 9
     - AHB constant accesses take issue slots during rendering.
     - minor
     - None. About one access in ten core cycles costs a few slots, and the
       specification states it.
     - Testbench run ``ahb`` (constant writes and reads during rendering, a
       read after a write of one address).
   * - 10
     - The SRAM address, mask and select pins carry a 0.04 ns slew limit that
       no cell meets, and the macros have typical views only.
     - minor
     - A dedicated driver at each such pin, held to the SDC's limit and listed
       with its reason. Macro figures are marked as estimates.
     - Electrical check of the first routed top.
   * - 11
     - The write mask was applied only at the top.
     - minor
     - The lane takes ``op_wmask``, gates its result stages with it and returns
       ``res_wmask``.
     - Testbench runs ``random`` and ``ops`` (random write masks against the
       model).
   * - 12
     - Nothing checked the fixed latencies.
     - minor
     - The testbench asserts the exact port latency of every class.
     - Testbench run ``latency``.
   * - 13
     - ``rst_n`` asserted asynchronously just before a write edge could clear
       the macro's address and write enable inside its setup window, and an
       attribute could be counted as accepted by the fetch unit while the
       buffer was already in reset.
     - serious
     - The core reset is synchronized on assertion as well as release, so
       every reset path is a timed clock path. The memories keep their
       contents over a core reset.
     - Testbench run ``reset_core`` (``in_valid`` held high through the reset,
       program reused without reload). Placed timing of the paths from the
       reset synchronizer to the macro pins and to ``in_ready``.
   * - 14
     - The host had no way to see that vertices had drained before changing
       the program, its bounds or the constants.
     - serious
     - STATUS.IDLE, and the rule that such changes are defined only while it
       is 1.
     - Testbench runs ``random`` and ``ahb`` (reload between cases after
       waiting for IDLE).
   * - 15
     - A fabric reset cleared the crossing's address and data while the core
       was sampling them, so a mixed word could be written to an address that
       the host never named.
     - serious
     - The crossing's payload flops have no reset and change only when a new
       request starts. The core copies them when it accepts the request.
     - Testbench run ``reset_both`` (the resets swept over every cycle of a
       transfer, with the memory contents checked after).
   * - 16
     - No minimum reset length was given, so a read abandoned by a short
       fabric reset could answer the next read.
     - serious
     - Minimum lengths of 16 ``clk`` cycles for ``rst_n`` and 8 ``hclk``
       cycles for ``hresetn``. The core discards a read result that returns
       after a fabric reset.
     - Testbench run ``reset_fabric`` (abandoned read followed by a read of
       another constant).
   * - 17
     - ``op_wmask`` gated the lane stages that form ``prod``, so a DP4 writing
       one component added three stale products.
     - serious
     - The stages up to ``prod`` are gated by ``op_valid`` alone, and only the
       result stages by ``op_wmask``.
     - Testbench run ``workload`` (transform DP4 writing one component each)
       and ``random``.

2 Clock tree findings
=====================

A review of the planned core clock tree (specification, section 6.2) against
release 1.0's layout added five findings, numbered here as in the design
review of the architecture, section 4 (findings 13 to 17). The runs named are
those of the clock tree records (CT1 to CT3) and of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 4.13
     - The routed lane holds 52,487 um2 against a band ceiling of about
       52,498 um2, so one added clock buffer or gate copy in the lane fails
       the utilization check.
     - serious
     - The lane's files, layout and views stay as released, and the top's
       tree is planned to the lane's internal insertion of 1.59 to 1.71 ns
       at ss.
     - The utilization check and the lane's record check. Every attempt
       rebuilt the lane bit for bit (same routed DEF, netlist and Liberty as
       release 1.0); no whole sign-off of an attempt was run.
   * - 4.14
     - A 0.40 ns sink slew at ss fails sign-off's 150 ps clock-pin check at
       tt, since slew at ss is about 1.6 times slew at tt on this tree.
     - serious
     - Separate aims for sinks (0.24 ns) and inner tree pins (0.40 ns) at
       ss; the constraint's 0.40 ns limit on the ``clk`` network only, built
       with the planned tree; each lane pin at 0.15 ns as in release 1.0; the
       clock tree check at ss, tt and ff, reporting sinks and inner pins
       apart.
     - The clock tree check in both modes at ss, tt and ff (release 1.0:
       sinks 0.245 ns at ss and 0.150 ns at tt, inner pins 0.503 ns at ss).
       Sign-off's clock check of release 1.0 (106 ps). No attempt met the
       inner-pin aim before the trunk was repeated more densely (CT2, CT3).
   * - 4.15
     - ``clock_power_mw`` counts only the top's clock cells and nets: the
       lanes' trees count in the lanes' power, and flop clock pins in
       sequential power, so smaller leaves could meet a clock goal while
       sequential power rises.
     - moderate
     - Aims on ``clock_power_mw``, ``sequential_power_mw`` and
       ``power_mw`` together, compared by the release target comparison,
       and the whole network's figure (top plus four lanes' trees) stated in
       the records.
     - Sign-off's power check: release 1.0 (RS4: 5.711, 2.662 and 77.2 mW;
       lanes' trees 4 x 0.449 mW, about 7.5 mW in all). For the attempts see
       the clock tree records.
   * - 4.16
     - The skew comes from early lanes against late macros, and the worst
       hold of the top is on ``hclk`` (``ahb_haddr`` to
       ``u_ahb_slave.pending_addr``), not on the core clock.
     - moderate
     - The plan balances each lane pin plus the lane's own insertion
       against the macro pins, and the flat timing check reports the worst
       setup and hold of each clock and the ``hclk`` port hold on lines of
       their own.
     - The flat timing check at ss and ff in both modes (release 1.0:
       ``clk`` hold +0.076 ns, ``hclk`` port hold +0.067 ns at ff).
   * - 4.17
     - Release aims tighter than the specification's limits would block
       sign-off when missed.
     - serious
     - The specification's 6.0 ns and 0.7 ns stay the bars of ``make
       signoff``; the aims are compared by the separate release target
       comparison, and the power aims become bounded goals only in a commit
       that makes release 1.1.
     - The release target comparison, run on release 1.0's layout, where it
       fails (runs records, release target comparison).

3 Compact derivative findings
=============================

A review of the compact derivative (specification, section 12) against the
requirements added four findings, numbered here as in the design review of
the architecture, section 5 (findings 18 to 21). The runs named are those of
the compact records (C1 and later).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 5.18
     - The outline was to be fixed only after a trial at global route, with
       nothing to stop a layout that missed from being given a larger die.
       Read as exact, the locked outline of 4,860,000 um2 would also fail
       one of the two variants.
     - serious
     - The specification derives the outline with its slack (2,348.76 x
       1,565.84 um, 22,218 um2 under 3,700,000 um2), trials at global
       route confirmed it, and it then stays fixed, a later miss being
       recorded as a miss. The locked goal is a maximum, which both
       outlines meet, and the compact sign-off adds a goal at the derived
       area.
     - Trials C1 to C3 (C3: no overflow after repair, +0.471 ns at ss). The
       compact top's ``die_area_um2`` goal (at most 3,677,782.36 um2) and the
       floorplan check's outline target, in CI.
   * - 5.19
     - Lane port budgets of the compact floorplan in a shared SDC, mirrored
       lanes under a shared floorplan check that expects four lanes at R0,
       and gate cloning or tree settings in a shared stage script would
       each move ``base`` away from layout R9, and once ``compact`` is the
       default nothing would show the drift.
     - serious
     - Everything the floorplan decides is in the variant's own files
       (``variants/NAME``), the shared constraints read the budgets' values
       by the variant's name, each variant builds in its own folder, and a
       make target rebuilds ``base`` and compares its routed DEFs and the
       netlists of both levels with R9's recorded checksums.
     - ``make base-rebuild`` from a clean checkout before the compact work
       changed shared scripts (run B1), after each set of shared changes
       (runs B2 and B3) and on the release 2.0 commit (run B4). The
       floorplan check of each variant in CI.
   * - 5.20
     - Only die area and power were goals, and the own scripts judge the
       specification's 6.0 ns, 0.7 ns and zero slack, so a build with 0.68
       ns of skew or +0.01 ns of flat setup would pass.
     - serious
     - ``make release-2-targets`` compares every row of the release 2.0
       table at the precision that RS4 recorded, prints each figure beside
       its target and fails on a miss or a missing figure. It stays apart
       from ``make signoff``.
     - The comparison on layout R9, where it fails on the die area alone
       (release 2.0 comparison record of R9), and on the release build of
       run RS6, where it meets all 12 targets.
   * - 5.21
     - A cap of 3.6 mm2 left no slack: a 960 um north band, a 350 um spine,
       a 222 um lane and 10 um margins give about 3.61 mm2, and R9's 65 um
       register channels about 3.64 mm2.
     - moderate
     - The cap is 3,700,000 um2, and the specification derives the outline
       from R9's measured channels and the row and memory grids, with the
       spine the largest that fits under the cap (360.46 um).
     - The specification's derivation (section 12.1) and trials C1 to C3.

4 Change request 1 findings
===========================

A review of change request 1 (specification, section 13) read the slave's
RTL, the testbench's AHB driver, the port constraints, the spare cells of the
released layout and sign-off's rules for ``[frozen]``, equivalence and ECOs.
Its five findings are numbered as in the design review of the architecture,
section 6 (findings 22 to 26). The runs named are those of the release 2.1
record (E1 and later).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 6.22
     - The testbench draws ``ahb_hprot`` at random for every transfer, so
       with the change about half of its program, constant and register
       writes get ERROR and every run fails in its first load.
     - serious
     - The testbench patch makes the existing traffic privileged
       (``ahb_hprot[1]`` = 1, the other bits still random) and changes no
       check or case. The new run ``user_mode`` sets the bit itself.
     - The change's function checks (lock, design, bench, coverage and
       mutants of the patched copy) in CI and in run E2. ``make
       cr1-mutants``: 13 of 13 mutants of the changed logic caught by
       ``user_mode``. ``make cr1-user-mode``: ``user_mode`` passes on the
       changed routed netlist and fails on release 2.0's.
   * - 6.23
     - On a routed database the router also moves neighbouring nets and
       clock trunks, whatever their wire type, and the pin and spares lie
       beside the ``clk`` and ``hclk`` pins, with 22 ps of skew to spare
       at ff.
     - serious
     - The changed nets are routed in a scratch session read from the DEF,
       with every other routed net held as special wiring, and their wiring
       is spliced into the changed DEF.
     - Sign-off's ``[frozen]`` check: ``nets_rerouted`` 8, exactly the
       listed nets, no clock net (CI and run E2). The own clock tree check
       on the changed layout (run E2).
   * - 6.24
     - ``[frozen]`` names what stays unchanged, so listing the layers that
       the change routes on fails on the new nets and leaves the other
       layers unchecked, and a spare cell named as an exception matches no
       change.
     - serious
     - Every metal and via layer is held, with exactly the rerouted nets
       (the changed nets and the used group's tie nets) as exceptions, each
       with its reason. The specification's change-request rules (section
       11.2) are corrected to match.
     - Sign-off's ``[frozen]`` check on the changed top, whose item
       ``listed`` fails on an exception that matches no change (CI and run
       E2).
   * - 6.25
     - The hold plan counted insertion that cancels, and offered a gate
       ahead of an input that a register captures (``ahb_hwrite``,
       ``ahb_haddr[15:2]``), which fails equivalence and can serve a user
       write as a read, and long routes as delay, which break the antenna
       rule at small spare inputs. An unbuffered port on a gate input is
       also unlike every other port.
     - serious
     - The need is read at the cut pin of the released database against the
       mean ``hclk`` arrival (section 13.3: none at either corner), the port
       enters through a spare inverter, ``ahb_hwrite`` is only tapped, and
       the change's mux sits on ``ahb_haddr[0]``, which feeds only the word
       check. No route is lengthened and no diode is added.
     - The own flat timing with the ``ahb_hprot[1]`` paths listed at every
       corner and mode, and sign-off's hold, antenna and equivalence checks
       (run E2).
   * - 6.26
     - The plan stopped the release on a miss, against the requirements.
     - moderate
     - The specification adopts the requirements' rule (section 13.5): a
       target that three well-founded attempts miss stays pending with its
       best figure and cause, and the release goes on from the best routed
       database with the README saying that it is not signed off.
     - None unless a target is missed.

5 Speed bin findings
====================

A review of the speed bin (specification, section 14) against the
requirements added five findings, numbered as in the design review of the
architecture, section 7 (findings 27 to 31). The runs named are the bin's
trial layouts B1 to B7, which are not the rebuild runs B1 to B4 of finding
5.19, and the rebuilds of the run record "Rebuilds of releases 1.0, 2.0 and
2.1".

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 7.27
     - The plan judged the bin on release 2.1's netlist, synthesized at
       12.0 ns and timed at 11.0 ns. A shorter period takes 1.0 ns from
       every stage, and slack moves between the stages of a chain only by
       skew or by moving logic across a register, so the loss adds up along
       a chain. The plan's chain sums of -0.86 and -0.60 ns called for an
       RTL change that a netlist synthesized at 11.0 ns does not need.
     - serious
     - ``make chain-slack`` gives each stage's worst setup slack flat at ss
       and the sum of the operand and product chains. Whether the RTL must
       change is decided on a netlist synthesized at 11.0 ns. The lane's
       ``prod`` budget gives the lane 0.3 ns of DP tree stage A (9.2 ns).
     - ``make chain-slack`` in trials B1 to B4. B1: sums +4.602 and +4.423
       ns at placement, +1.109 and +2.956 ns routed. B2: -0.439 ns at stage
       B after the ECO stage's skew step. B3: +0.309 ns flat. B4: sums
       +1.280 and +2.336 ns, every stage positive, worst +0.209 ns. B7:
       +1.003 and +2.413 ns, worst +0.275 ns. No RTL change was made.
   * - 7.28
     - The clock power cap was release 2.1's 4.465 mW, the figure of the
       unchanged tree at 12.0 ns. Frequency alone raises it to 4.871 mW at
       11.0 ns, so the bin would fail the cap with that same tree.
     - serious
     - Both caps are derived from release 2.1's figures at 11.0 ns with an
       allowance: ``power_mw`` at most 83.3 mW (80.6 mW and about 2.7 mW for
       faster cells) and ``clock_power_mw`` at most 5.711 mW (4.871 mW and
       about 0.84 mW for added gates and buffers), release 1.0's figure.
       The specification states that sign-off's power counts the memories
       twice, so releases are compared in the same accounting.
     - The goals ``power_mw`` at most 83.3 and ``clock_power_mw`` at most
       5.711 in ``vsu-bin91``'s sign-off (80.39 mW and 4.574 mW in trial B7).
   * - 7.29
     - The period of 11.0 ns was set in the design file only. The
       constraints kept 12.0 ns in ``create_clock``, the crossing bounds and
       the reset bounds, so the bin would have been built and timed at
       12.0 ns under a design file that named 11.0 ns.
     - serious
     - The core period is a value of the layout variant, read by every
       constraint that holds it. The shared period file fails when
       ``VSU_VARIANT`` is unset or the variant gives no period, the top's
       sign-off modes name the variant, and the flat timing prints the
       periods that it timed at.
     - The period rows of ``make release-3-targets`` (``period_ns`` 11.0 in
       both sign-off reports, 11.0 ns in the functional flat timing at ss
       and ff), met on trial B7 and seen failing on B7's layout timed at
       12.0 ns, whose flat setup of +1.275 ns the setup row passed. ``make
       base-rebuild`` and ``make compact-rebuild`` pass after the move, so
       ``base`` and ``compact`` still build at 12.0 ns to their checksums.
   * - 7.30
     - The plan promised release 2.0's pins but placed them by region, and
       no check compared them. In trial B1 230 of the 418 pins moved, which
       would break the SoC's routing to the block.
     - serious
     - ``make bin91-pins`` records every pin shape of release 2.0's routed
       top, supply pins and outline included, after checking the DEF
       against RS6's checksum. The bin's floorplan places every signal pin
       from the record. ``make check-pins`` compares the placed or routed
       top with the record both ways, and the ``[frozen]`` table of
       ``vsu-bin91`` holds ports, pins, pin order and outline against
       release 2.0's routed DEF.
     - ``make check-pins``: all 571 shapes of 418 pins as recorded from
       trial B2 on, and seen failing on a pin moved by 0.28 um, a pin on
       another layer, a changed outline and a truncated DEF. Sign-off's
       ``[frozen]`` check passed on trial B7's routed top.
   * - 7.31
     - Release 2.1 had no rebuild target, and no rebuild compared a GDS. A
       GDS holds the date of its writing, so its checksum never repeats,
       and a rebuild could not show that any release's mask data comes
       again from the committed files.
     - moderate
     - ``make cr1-rebuild`` builds release 2.1 on release 2.0's rebuild and
       compares its patched synthesis and changed routed DEF and netlist
       with checksums recorded from run E3's build. Every rebuild target
       compares the GDS of both levels by a digest of their shapes by layer
       and of the hierarchy.
     - ``make base-rebuild``, ``compact-rebuild`` and ``cr1-rebuild`` pass
       from an empty build folder (1 min 56 s, 4 min 17 s and 5 min 33 s),
       and each new check was seen failing on bad inputs (run record
       "Rebuilds of releases 1.0, 2.0 and 2.1").

6 Power recovery findings
=========================

A review of the power recovery (specification, section 15) against the
requirements added four findings, numbered as in the design review of the
architecture, section 8 (findings 32 to 35). The runs named are the power
recovery's trials P1 to P7 in the record "Power recovery of the speed bin".

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 8.32
     - The power cap could not show that the gates work. Gating every port
       saves about 15.2 mW in the workload's steady state, so a cap of
       74.0 mW passed a build whose four register port 0 gates never
       close (about 72.6 mW). The locked memory model does nothing on a
       clocked cycle with ``csb`` high, so the testbench could not see such
       a gate either, and an enable mutant stuck open would pass.
     - serious
     - The cap is 66.0 mW, derived from the select counts (section 15.2).
       The testbench's patched copy gives each memory model a check that
       each clock pin rises in exactly the cycles whose select is on, and
       the gate mutants run in CI.
     - Sign-off's ``power_mw`` goal on ``vsu-lp91`` (62.98 mW in run P9, against 80.39 mW in release 3.0). ``make
       lp91-pin-cases``: the check fails on release 3.0's ungated RTL and
       on a gate's enable tied to 1 or 0, where the bench alone passes the
       first two. ``make lp91-mutants``: 38 of 38 caught, 14 of them only
       by the check.
   * - 8.33
     - The clock network cap was release 3.0's own 4.574 mW, which the 12
       gates' clock pins and gated nets alone exceed, and the plan counted
       trial B2's 2,291 delay cells of the skew step as release 3.0's
       tree.
     - serious
     - The cap is 4.70 mW, release 3.0's figure with about 0.06 mW for the
       12 gates and 0.06 mW for further gates. The specification states
       release 3.0's tree as run B9 has it (888 buffers and 63 gates flat,
       the top's 599 buffers of which 59 from the skew step, 93 clock nets
       changed by that step).
     - Sign-off's ``clock_power_mw`` goal on ``vsu-lp91`` (4.511 mW in run P9),
       and the tree of both releases in section 15.5.
   * - 8.34
     - A variant that reads bin91's files checks the wrong RTL or stops:
       bin91's design file lists the unpatched RTL, so sign-off's RTL check
       fails on each gated memory clock pin and the bench, coverage and
       mutants run without the change, and a variant folder without its own
       period and budget files stops the constraints.
     - serious
     - ``lp91`` has its own design files naming its patched copy, its own
       period and lane budget files, and sign-off modes that set
       ``VSU_VARIANT=lp91``.
     - ``make VARIANT=lp91 signoff`` (run P9, SIGNOFF PASS at both levels), whose RTL, bench,
       gate-level and equivalence checks read the gated RTL and the checking
       models, and ``make lp91-function`` in CI.
   * - 8.35
     - The plan said that AHB accesses use port 0. That holds for the
       instruction store only. An AHB access to the constants takes an
       issue slot and reads on register port 1 at edge 0 and writes on
       port 0 at edge 8.
     - minor
     - Sections 15.2 and 15.3 say which port each access uses. Gates
       enabled by each port's own select serve both cases.
     - The testbench's ``ahb`` run and every other run with the clock pin
       check in the memory models, in sign-off's bench and gate-level
       checks on ``vsu-lp91``.

7 Instruction store findings
============================

A review of the 512-instruction derivative for release 4.0 (specification,
section 16) against the requirements added four findings,
numbered as in the design review of the architecture, section 9 (findings 36
to 39). The runs named are those of the record "512-instruction derivative".

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 9.36
     - The locked tests assume an 8-bit ``PROG_START`` and ``PROG_END`` and a
       wrap at 255. The locked bench writes 0xFFFF_FFFF to ``PROG_START`` and
       expects it masked with 0xFF, and takes program lengths modulo 256.
       Change request 1's register model holds both registers at 8 bits. The
       ``hazard`` case (0xF8 to 0x05) runs 14 instructions on release 3.1
       and 270 on a 512-entry store, with instructions 256 to 511 never
       loaded, and ``random2`` (0xDC to 0x28) runs 333 in place of 77. A
       patch that only mapped 0x0800 to 0x0FFC would leave the bench
       failing.
     - serious
     - The testbench's patched copy reads both registers back masked with
       0x1FF, in the bench and in change request 1's register model, and
       takes lengths and addresses modulo 512. ``hazard`` and ``random2``
       are loaded as the same contiguous program, and 0x0800 to 0x0FFC
       answers OKAY. Three store programs (``cross256``, ``wrap511`` and
       ``full512`` in ``tests/im512``, generated by
       ``tests/im512/gen_cases.py`` from the model at a store of 512) run in
       ``+test=store`` and at the end of the ``random`` run, and the ``ahb``
       run fills and reads every word of both halves. The Chongqing-VSU
       interface, sections 4.1 and 4.2, and the integration notes, section
       15.2, state that a program that wraps at 255 must be moved.
     - ``make im512-function`` (sign-off's lock, design, bench and mutants
       groups). ``make im512-store``: 512 of 512 instructions reached by
       fetch and 1,024 of 1,024 words over AHB. ``make im512-mutants``: 24
       mutants of the changed lines, all caught. Sign-off's bench check on
       ``vsu-im512`` (runs M7 and M8).
   * - 9.37
     - The floorplan script finds the register memories by their master's
       name, which the instruction memories now share. It would place six
       memories as registers, the instruction pair in the west column and
       the instruction column again 620 um past the core edge, and the
       floorplan check counts them the same way.
     - minor
     - ``im512``'s settings name each role's instances
       (``floorplan(register_instances)`` and
       ``floorplan(instruction_instances)``), and the query by master stays
       the default, so that the earlier releases build as recorded. The
       floorplan check counts each role.
     - The floorplan check on ``im512``, seen failing with the names unset
       ("6 register memories, wanted 4" and "0 instruction memories,
       wanted 2"). ``make lp91-rebuild`` passed with the new scripts, and
       the rebuild targets of releases 1.0 to 3.1 passed on commit 6171eec,
       whose flow the release commit keeps.
   * - 9.38
     - The plan's power cap of 72.6 mW could not catch a port gate left
       open. It lay 3.05 mW above the estimate of about 69.55 mW, while a
       gate left open costs 1.61 mW on the fetch port, 2.13 mW on
       ``u_rf3``'s port 0 and 2.51 mW on an instruction memory's port 0, so
       every such build would pass.
     - minor
     - The cap is 70.4 mW, release 3.1's 62.98 mW with 6.0 mW more of stated
       power (each instruction memory counts 6.0 mW by part in place of
       3.0 mW), 0.57 mW more of the larger memories' Liberty power and
       release 3.1's allowance of 0.8 mW. The clock network cap stays
       4.70 mW. A register port 1 left open is left to the memory clock pin
       check.
     - The ``power_mw`` goal at 70.4 mW on ``vsu-im512``, which sign-off's
       power step cannot judge on this layout (its locked memory power
       names the 1 kbyte part), so ``make power-sum`` holds the own sum of
       the step's instance powers to it: 70.763 mW in trial M4 and 71.032 mW
       in run M7, over the cap and listed as open. The memory clock pin check, which
       fails the bench when any port clock pin rises outside its port's
       selected cycles.
   * - 9.39
     - Figures of the plan would have misled the trials. It put the
       ``out_*`` pins at 600 to 1,100 um and the output buffer at 1,130
       cells, and named the fetch read (+2.547 ns) as the path to watch. The
       pins lie at 599.95 to 791.71 um, all facing the lower instruction
       memory, and the buffer is about 40,000 um2 with its read multiplexer.
       The worst half-cycle read of release 3.1 is the AHB read on
       ``u_imem_lo``'s port 0 (+1.309 ns at ss). The read buses spread over
       387 um in place of 194 um, and ``clk0`` moves to the memory's west
       edge.
     - minor
     - Section 16 gives these figures and names the AHB read
       on ``u_imem_lo``'s port 0 as the path to watch.
     - ``make gate-hazards`` on ``im512``'s routed layout (run M7), and
       the placement trials recorded in section 16.

8 Derivative sign-off findings
==============================

A review of the plan's section 16, the derivative's sign-off for release 4.1
(specification, section 17), against the requirements added eight findings,
numbered as in the design review of the architecture, section 10 (findings
40 to 47). The runs named are those of the record "512-instruction
derivative signed off".

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 10.40
     - Meeting the clock network cap does not meet the total. Release 4.0's
       top holds 0.558 mW more repair buffers than release 3.1's besides its
       0.843 mW more of clock network (specification, section 16.5), and the
       plan judged its attempts by the tree before routing, while routing
       and the ECO stage move both figures.
     - serious
     - The budget splits the 15.483 mW left to the top's own cells into aims
       of 4.50 mW for the clock network and 10.70 mW for the other cells
       (specification, section 17.3). One attempt goes at the repair
       buffers, and every attempt is judged after routing and the ECO stage
       by sign-off's power step.
     - Sign-off's power step on each attempt's routed top (T1 to T9, H1 to
       H3), with the parts listed in the record. T6 stopped at the ECO
       stage and T7h at global routing, and H1 was not measured further.
   * - 10.41
     - The plan put the clock network's excess in the leaf drivers, so one
       of its three attempts repeated trial M4's leaves sized for 0.20 ns at
       ss. Release 4.0's leaf drivers draw 1.534 mW against 1.634 mW in
       release 3.1, and the excess lies in the upper branches (+0.514 mW)
       and the skew step (+0.467 mW).
     - serious
     - The leaves and the skew step are stated as they are (specification,
       section 17.4), and each of three attempts is aimed at a measured
       part: the skew step (attempt 1), the upper levels (attempt 2) and the
       repair buffers (attempt 3).
     - The record's tables of each attempt's parts against M7, from ``make
       clock-parts``. Attempt 1 brought the skew step from 1.451 mW to
       0.247 mW (T1b, the release layout). Attempts 2 and 3 did not
       succeed: T2, T3, T9, H3 and T5 failed flat setup, H2 drew more power,
       T4 kept 24 ps of setup with a second layout over both caps, and T7's
       second layout did not route.
   * - 10.42
     - With the new locked limits, release 4.0's top configuration fails the
       lock check, as it does not include the limits file named after it,
       and moving it breaks every make target that reads it by path (the
       top's sign-off, the early run, the own drop analysis, ``make
       im512-function`` and ``make power-sum``). ``make power-sum`` failing
       over a cap also stops ``make VARIANT=im512 signoff``.
     - serious
     - The configuration moves to ``signoff/im512/vsu-im512.toml`` and
       includes the new limits, and every target follows it through
       ``vsu_SIGNOFF`` and ``vsu_LIMITS``. The pending rows that blamed the
       tool are gone, ``make power-sum`` is a report, and release 4.0 is
       signed off again with ``--record`` on a byte-equal rebuild.
     - ``make VARIANT=im512 signoff`` from a clean checkout of commit
       3544231 (run Q1): SIGNOFF PASS on the lane, SIGNOFF OPEN on the top's
       power goals alone (71.032 mW and 5.354 mW), record written. ``make
       im512-rebuild``: pass on Q1's build, fail on a copy with the top's
       die edge moved. The lock check passes on every configuration.
   * - 10.43
     - A new variant name falls back to the default synthesis effort, so
       the lane of ``im512b`` would no longer be release 3.1's, and the
       release targets named ``build/im512``, so they would judge release
       4.0's build.
     - serious
     - ``im512b`` gets every setting that is keyed by the variant's name
       (the synthesis effort in the tools' make include), its own build
       folder, run names (``vsu_lane-im512b``, ``vsu-im512b``) and target
       paths, and copies of ``im512``'s design files with its own paths.
     - ``make im512-lane`` in ``build/im512b``: release 3.1's lane, equal by
       checksum and GDS digest. ``make release-41-targets`` reading
       ``im512b``'s files on run Q3's build: all 25 met.
   * - 10.44
     - The plan did not settle the grid's supply piece before the tree
       attempts. The piece drawn from the pin record moved release 4.0's
       placement and tree (specification, section 16.4), and its cause was
       unknown, so a later change to the grid could undo every attempt.
     - serious
     - The cause was found first: the last met5 strap inside the memories'
       halo and the 1 kbyte part's pins under two met4 straps
       (specification, section 17.5). ``im512b`` keeps release 4.0's grid,
       the attempts start from it, and a second layout with the piece drawn
       by the tool is recorded.
     - B0: ``im512b`` with ``im512``'s settings equal to M7 byte for byte.
       The grid stage with halo blockages: 571 shapes as recorded, with no
       pin record. T1h and T4h through the power step, T7h stopped at global
       routing. ``make im512-rebuild`` after the ECO stage's changes.
   * - 10.45
     - The plan misstated the skew step's bounds and its size.
     - minor
     - The figures are corrected: 0.60 ns at ss and 0.40 ns at ff for
       ``im512``, at most 24 pins on a skew buffer, clock nets split over
       0.22 ns at ss, and 320 buffers on 225 early leaf nets in M7.
     - ``reports/eco.rpt`` of M7, and ``make clock-parts`` on P9 and M7.
   * - 10.46
     - A fourth layout variant in CI would push the test command past its
       time aim.
     - minor
     - The placement of ``im512b`` takes the place of ``im512``'s in CI,
       whose placement moves to ``make test-im512``, and the store's shared
       function checks run once.
     - The test command's time: 11 of 11 steps in 14 min 18 s on commit 37e58d7 (CI19) and in 18 min 54 s on the release commit 3da074e beside the release runs (CI20), against the aim of 20 minutes.
   * - 10.47
     - A clock figure just under its cap would not hold. Trial M4 and run M7,
       of equal function, differed by 0.43 mW in the clock network and
       0.16 mW in the top's other cells.
     - minor
     - Aims under the caps (4.50 mW for the clock network, 70.12 mW in
       all), and a second layout of the chosen attempt recorded.
     - T1h (70.495 mW, 4.941 mW, over both caps) against T1b (70.326 mW,
       4.661 mW). The aims were not met, and the second layout missed the
       caps by 0.095 mW and 0.241 mW. The release rests on one layout that
       meets the caps by 0.074 mW and 0.039 mW, and this stays open.

9 Findings on the -40 to 100 °C grade
=====================================

A review of the plan's section 17, the grade of release 5.0 (specification,
section 18), against the requirements added eight findings, numbered as in
the design review of the architecture, section 11 (findings 48 to 55). The
runs named are those of the record "The -40 to 100 °C grade at 83.3 MHz".

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 11.48
     - One make variable set both the 11.0 ns build and the 12.0 ns checks,
       so the grade would either lay out release 3.1 again at another
       effort or run its checks at 11.0 ns.
     - serious
     - ``wide83`` has its own design files at 12.0 ns, its own period and
       lane budget files and its own synthesis effort, which its
       constraints, checks, bench period and views all read.
     - Run W0 timed release 3.1's routed layout at 12.0 ns through links,
       writing nothing of it. The grade's sign-off at 12.0 ns (runs W4 and
       W6). Release 3.1's layout was not kept, so no layout of ``lp91``
       is taken and no checksum comparison applies.
   * - 11.49
     - The cold capacitance limits were not budgeted, and the ECO stage
       could not see them.
     - serious
     - Every repair stage of the grade loads the slow, cold, fast and hot
       scenes and repairs slew and load against the worst of them. The pins
       over the cold limits are counted by ``scripts/limit_pins.py``.
     - Run W0 counted 39 capacitance and 87 slew misses at ss_n40C_1v60 on
       release 3.1's top, 52 of them on setup repair cells, and none in the
       lane. Sign-off's electrical check at five corners passed on runs W4
       and W6 (31 items at the top).
   * - 11.50
     - The cold slowdown was understated, and the half-cycle read missing.
     - serious
     - The Liberty is compared at equal load by the worst arc (``make
       liberty-corners``), the half-cycle reads are listed, and a new
       implementation of both levels is the branch taken.
     - Run W0's worst paths at ss_n40C_1v60 (lane -0.302 ns in the
       multiplier's carry-save stage, top -0.388 ns on the operand
       broadcast) and half-cycle read (+1.445 ns). The comparison gives a
       median of 1.094 and 1.055 to 1.190 for the clock buffers.
   * - 11.51
     - A changed lane would either rebuild the top or leave the old lane in
       it.
     - serious
     - The grade's top is placed, clocked, routed and repaired against the
       new lane's views in the same build folder, and its GDS merge, views,
       macro entries and flat checks read that lane.
     - Sign-off's levels check of ``vsu-wide83`` and the flat timing on the
       grade's build (runs W4 and W6).
   * - 11.52
     - The power caps were for the wrong period.
     - minor
     - The caps are release 3.1's scaled to 12.0 ns, 63.0 mW and 4.31 mW.
     - Sign-off's power step: run W4 drew 60.907 mW with a clock group of
       4.638 mW over its cap, and the ECO stage's delay cells brought the
       group to 4.195 mW (trial W5, run W6).
   * - 11.53
     - The lane utilization and channel targets were left out.
     - minor
     - Both stand in the targets, 48% within 0.30 points and channels of at
       most 40 um.
     - The floorplan and utilization checks on the grade's build: 48.07%
       after the lane was widened by two sites (trial W3, where W2 read
       48.31%).
   * - 11.54
     - CI could not run the grade's early sign-off.
     - minor
     - The placed lane's views are written at five corners, the grade's
       placement and early sign-off run in CI, and ``compact``'s placement
       moved to ``make test-compact``, so CI keeps three layout variants.
     - CI23 on the release commit passed its 11 steps in 17 min 47 s,
       the grade's placement and early sign-off on the placed lane's
       five views taking 129 s. CI22 had failed the grade's floorplan
       checks on the lane's target outline, which was then set.
   * - 11.55
     - Five corners in the shared corner lists would fail earlier releases.
     - minor
     - The cold and hot corners are settings of ``wide83`` and of the range
       report alone, and the other variants keep three.
     - The rebuild targets of releases 1.0 to 4.1 passed on commits
       6debee5 and ff0a5c3, with the flow's changed corner handling. From
       main after the change, ``make signoff`` gave SIGNOFF PASS for
       ``vsu_lane-lp91`` and ``vsu-lp91`` (run W8) and ``make
       VARIANT=im512b signoff`` for ``vsu_lane-im512b`` and
       ``vsu-im512b`` (run W9), 29 and 32 checks each, with every project
       check at three corners.
