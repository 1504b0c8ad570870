=====================
hull_eq design review
=====================

The plan was reviewed against the requirements before design work started.
Concrete cases were worked through it by hand from the kit's LEF and Liberty
files: ordinary operation, limits, errors and mode changes, and the budgets.
Nothing was simulated or synthesized for the review. Findings O1 to B5 come
from the first pass, and R1 to R4 from a second pass over the fixed plan. W1
is not a review finding: it is the weakness of the R3 fix that release 1.1's
specification listed, fixed in release 1.2.
Every finding is fixed in *hull_eq specification* and has a testbench run or
flow run that covers it.

The results are those of the ten testbench runs at commit 38f6212, made with
``signoff run --only design,bench`` (14 of 14 design items and 14 of 14 bench
items passed). A row stays "not run yet" until its covering run has been
made. The flow results are those of run 10, a clean ``make signoff`` of
commit 9ac135e that ends in SIGNOFF PASS (see the runs table).

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 25 22 13

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - O1
     - Only the estimator derotated its samples. With a one-tap channel the
       trellis then compared negated or rotated samples against a real
       reference, and about half of the 116 bits came out wrong.
     - high
     - The ingress derotates by beat index before the write, so the front end
       and the trellis both read derotated samples.
     - cases run: the codes_timing file, every training code at every timing
       offset on four channel profiles, bit-exact against the model
     - passes
   * - O2
     - A single shadow set under sustained traffic. An averaging constant
       copied mid-stream was used by one burst already in equalization and by
       the next, and waiting for no pending burst never ends.
     - medium
     - The ingress copies every configuration field into the burst's
       descriptor after its first beat, and each stage uses that copy.
     - config run: configuration and training-code changes under sustained
       traffic
     - passes
   * - O3
     - The testbench checked every hard decision against the transmitted
       bits, so a correct equalizer failed on noisy bursts.
     - medium
     - A run passes when every output equals the model's. Transmitted bits
       are checked exactly on noise-free bursts and as an error count under a
       limit set by a model run on noisy ones.
     - pass rule of every testbench run
     - all ten runs pass
   * - L1
     - ``presetn`` alone after a completed transfer. The request and the
       register file's acknowledge synchronizer restart at 0, the next toggle
       matches the stale acknowledge, and the core keeps old values while the
       register file reads back others.
     - high
     - Each reset is synchronized into the other domain and clears the
       request, the acknowledge and their synchronizers. Once both sides are
       out of reset and the core is ready, one full transfer is sent.
     - reset_apb and reset_both runs: the reset in each ``pclk`` cycle of a
       transfer, an access in the first cycle after it, and a read-back of
       every field
     - passes
   * - L2
     - The core acknowledged only between bursts. Configuring with ``rst_n``
       held hangs the bus, and under traffic a write waits up to 155 beats, or
       without limit if the router pauses. No reset length can cover that.
     - high
     - The core copies into a staging set within three cycles in any phase.
       A write waits only for a running transfer, at most 16 ``pclk``
       cycles, and no transfer starts while the core is in reset.
     - config_held run: every register written with ``rst_n`` held, then
       released, and every field checked in the bursts that follow
     - passes, slowest held write 7 to 8 ``pclk`` cycles in all runs
   * - L3
     - A dead antenna gives a second Cholesky pivot of 0, and identical
       antennas give 0 or -1 LSB. A 30 to 40 dB interferer can round the pivot
       to zero or below in a 64-bit record.
     - high
     - Diagonal loading by delta = max(2, (r00 + r11) >> 7), a clamp of the
       second pivot at delta, and saturated reciprocals and SNR. The loss in
       rejection is stated.
     - cases run: the degenerate file, with a dead antenna, identical
       antennas, zero noise and a 30 and a 40 dB interferer
     - passes
   * - L4
     - A core reset at beat 7 of an output burst drops ``sb_valid`` with no
       ``sb_last``. A decoder that frames on ``sb_last`` merges the rest with
       the next burst of the same tag and loses both.
     - medium
     - New port ``sb_first``. The decoder drops a burst whose ``sb_last`` has
       not come before the next ``sb_first``. The beat that can be lost at
       reset assertion is stated.
     - reset_core and reset_both runs: core resets in mid-output, with the
       testbench's decoder framing on ``sb_first``
     - passes
   * - B1
     - A 250 um west strip beside two 683.1 um macros and a 60 um channel left
       54 um east of the rows, and 10 to 37 um at ``BMU_COUNT`` = 4. The
       statistics pair stood on the south boundary with 42 pins on its south
       edge.
     - medium
     - A west strip of about 150 um. The statistics pair stands 60 um off the
       south boundary with channels on both sides. The pin edges of every
       macro port are written in the floorplan script.
     - floorplan check in CI, and zero global-route overflow at the macro
       edges
     - passes: the floorplan check passes on the placed design in CI and on
       the routed layout, and global routing ends with zero overflow (run 10).
       The strip east of the macro rows is about 191 um.
   * - B2
     - The outline rested on one reading of 45%. Read as density in the area
       that the macros leave, the core would be 1,324 x 1,986 um, where
       neither two 2 KB macros side by side nor one column of six fit.
     - medium
     - Utilization counts cells, taps and macros over the core, as the flow
       and sign-off do. The reason is stated and both figures are reported.
     - utilization script at RTL freeze
     - passes: 45.0% after placement at freeze (run 2), 16.8% as density
       outside the macros, both printed by the floorplan check
   * - B3
     - The block is the source on the soft-output stream. A registered
       ``sb_ready`` acts a cycle late, so a one-cycle stall in mid-burst loses
       one beat and repeats another.
     - high
     - ``sb_ready`` drives the output register's load enable in the same
       cycle, with a budget of 6.86 ns. ``rx_ready`` is registered with a
       two-entry skid buffer, and APB uses one wait state.
     - backpressure run with a random ``sb_ready``, and placed timing of that
       path
     - passes: backpressure run, and the ``sb_ready`` path has +1.451 ns of
       slack at ss on the routed layout with sign-off's parasitics (run 10)
   * - B4
     - The SDC cannot relax the macros' 0.04 ns slew limit on the 128 address
       and write-mask pins, since the timer keeps the tighter limit.
     - medium
     - Each such pin gets its own inverter placed and fixed at the pin, a
       ``clkinv_16`` in the flow. A pin that a routed run shows cannot meet
       the limit is listed with its measured slew.
     - electrical check at ss on the routed design
     - the routed runs show the limit cannot be met. With every inverter a
       fixed clkinv_16 and no cell allowed between inverter and pin, all 128
       pins are listed with the slews of run 10, and the floorplan check
       holds every inverter at its pin
   * - B5
     - Tap and fill cells have no Liberty view. A list derived from Liberty
       alone leaves one- and two-site gaps unfilled, which breaks the n-well
       spacing rule.
     - medium
     - The cell-list script also reads the LEF names and keeps tap, fill and
       decap cells explicitly.
     - cell-list check, seen to fail once on a bad input, and DRC after fill
     - passes: the check fails on its bad input (a netlist with a2bb2o_1) in
       every CI run, passes on the synthesized, placed and final netlists and
       the GDS, and the kit's DRC finds nothing after fill (runs 3, 4 and 10)
   * - R1
     - Three descriptors are not enough when the decoder stalls. Bursts then
       wait in the output buffer, both survivor halves, both sample halves and
       the skid buffer, and a stage reads a descriptor that a newer burst has
       overwritten.
     - high
     - The design holds four whole bursts (the one being output, which keeps
       its survivor half, one in the other survivor half and one in each
       sample half) and keeps a descriptor for each place a burst can be.
       ``eq_seq`` keeps one per sample half (carrier, slot, training code,
       enables and shifts) and one per survivor half (carrier, slot, timing
       and SNR code). The traceback's metadata registers hold the output
       buffer's, and the ingress holds that of a first beat in the skid
       buffer.
     - backpressure run: the decoder stalled for 5,000 cycles while the
       router keeps offering
     - passes, at most 4 live bursts and every burst exact
   * - R2
     - After a core reset the first burst could be accepted before the
       configuration was restored, and it ran on the staging set's reset
       values instead of the register file's.
     - medium
     - ``rx_ready`` waits for the first transfer after a core reset to be
       copied.
     - reset_core run, and config_held run with a non-default configuration
       and the first burst after the release checked
     - passes, ``rx_ready`` up 272 cycles after ``rst_n`` release
   * - R3
     - The highest-energy window is ambiguous on equal-tap channels. Noise
       decides among equal windows, and an early one puts a path on the
       feedback tap, which can cost about 3 dB.
     - medium
     - The latest window whose energy lies within 1/8 of the largest. Its
       own weakness, a sidelobe-only window picked under strong interference,
       stays listed in the specification.
     - cases run: the equal-tap bursts of the codes_timing file report the
       true timing, bit-exact against the model
     - passes; the rule is replaced in release 1.2 (W1)
   * - R4
     - A reset of one domain alone changed transfer data and handshake flops
       of the other domain asynchronously, beside logic that was still
       running on them.
     - high
     - Reset levels cross through synchronizers. The register file's bus is
       cleared synchronously 3 ``pclk`` cycles after ``presetn`` asserts.
       Handshake flops of the running domain are cleared synchronously.
     - the structure, through the sign-off crossing check, since RTL
       simulation cannot show metastability. The reset runs sweep each reset
       over every cycle of a transfer.
     - passes: reset sweep, and sign-off's crossing check on the final
       netlist in both modes (11 of 11 items, run 10)
   * - W1
     - The latest window within 1/8 of the largest energy can be one that
       holds only training-code sidelobes: 0.25% of noise-free model bursts,
       12.25% at C/I 3 dB and 27.35% at C/I 0 dB, each decoded close to
       chance.
     - high
     - The last window of the longest run of windows within 1/8 of the
       largest energy (release 1.2). The windows of the channel form a run,
       and a sidelobe window stands apart from it.
     - window run: 40 bursts, 28 of them ones that the old rule gets wrong,
       14 held to the true timing, bit-exact against the model on RTL,
       synthesized and final netlists; the model's calibration and noise-free
       test
     - passes (run 12); 0.04% of noise-free bursts at the ends of the offset
       range remain, listed in the specification


Release 2.0
===========

Release 2.0 lays out the release 1.2 RTL afresh. The rows below are the
weaknesses that releases 1.1 and 1.2 listed (V1 to V5) and the findings of
the release 2.0 plan's review (R1 to R5 of that review, written 2.0-R1 to
2.0-R5 here to keep them apart from the rows above). Results are those
of run 17, the release run of release 2.0 (a clean ``make signoff
SIGNOFF_FLAGS=--release`` of commit 000d6a1, SIGNOFF PASS), unless the row
names an earlier run: run 14 was the first clean build (SIGNOFF FAIL) and
runs 13 and 15 ran in the working build.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 25 22 13

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - V1
     - Inside the clock trees, nets reached a pin with over 0.5 ns of slew at
       ss (worst ``clknet_4_7__leaf_irc_clk``, 1.285 ns, routed round the
       sample SRAMs). No SDC limited the clock paths, and the data limit of
       1.5 ns was the edge of the cell tables.
     - high
     - Both SDCs set 0.5 ns on clock paths and 1.0 ns on data. The tree stage
       adds cluster feeds, feeds that part at the trunk's end, SRAM pin
       drivers fed halfway, builder buffers every 400 um and copies of slow
       leaves on a trial route. The ECO rounds copy a driver where the
       extraction still shows a pin over 0.45 ns.
     - ``flow/clock_report.tcl`` in both modes at three corners, and its bad
       input; sign-off's electrical check
     - passes in run 17: the clock report finds no clock-tree pin over 0.5 ns in either mode at any corner (worst 0.427 ns at ss, branch; trunk 0.282, gate 0.244, leaf 0.217 ns), and sign-off's electrical check finds no pin over a limit; the report fails on its bad input (a leaf driver made clkbuf_1, 2.142 ns) and on release 1.1's layout (1.285 ns). Run 14 had failed with 50 pins over at ss
   * - V2
     - Clock leaves were copied after routing (58 in release 1.1's ECO, 37
       in release 1.2's functional ECO), because the placement estimate
       missed the detours round the macros.
     - medium
     - Leaf copies and clock repair on a trial global route in the tree
       stage (104 copies). The ECO rounds copy a clock driver only
       where the extraction shows a pin over 0.45 ns, each listed with its pin
       and slew.
     - the ECO rounds' reports (``build/flow/eco.rpt``, ``eco2.rpt``)
     - passes in run 17: the three ECO rounds add 304 cells and resize 259, listed in their reports; none of them drives a clock net (67 resized registers have their clock pin on one), read from the final database. Run 14's rounds had copied 96 and 86 clock drivers
   * - V3
     - Margins were thin: port registers 19 ps inside the 0.5 ns bar at ss,
       register clock-pin slew 7 ps inside 150 ps at tt.
     - medium
     - Targets of 0.45 ns and 135 ps. Early port-register leaves get delay,
       late port registers move a level up, on the trial route.
     - sign-off's clocks check at three corners
     - run 17: port registers 0.323 ns at ss, 0.208 at tt, 0.148 at ff (0.45 met); register clock pins 140 ps at tt (135 ps missed by 5 ps, a spare flop on a 626 um leaf; listed in the README). Run 14: 1.952 ns and 243 ps
   * - V4
     - There were no spare cells, so no later fix could be metal-only.
     - medium
     - 76 groups of nine spare cells on a grid of 196.5 x 190.4 um, the flop a
       scan flop in the ``clk`` chains (specification, *Spare cells*).
     - ``make check-spares`` and its bad input; floorplan check and scan
       shift on the final layout
     - passes in run 17: 684 spares in 76 groups, 1.11% of the cells, none used; floorplan check and scan shift of 6,725 flops on the final netlist; the spare list fails on its bad input (a chain listing without a spare flop)
   * - V5
     - Release 1.2's ECO put hold cells before the port buffers of 14
       ``sb_soft`` outputs and ``scan_out[6]`` (1.25 to 1.44 ns later at
       ss), cause not found, and its scan stitching left long scan
       connections to far chains.
     - medium
     - Cause found: the ECO read the SDC before the parasitics, which picked
       a port-budget reference 0.25 ns late at ff. The SDC is now read after
       the parasitics; the ECO's hold margin is 0.05 ns. Chains are stitched
       in placement order from scratch.
     - ``flow/port_hold_report.tcl`` at ff, which fails on release 1.2's
       layout (20 cells flagged); ``scripts/scan/scan_wires.py``
     - cause found and fixed (run 13); in run 17 the report finds 102 hold cells on port paths at ff, all on inputs and all needed, none on an output; sign-off's worst output hold at ff is 0.218 ns. Scan hops 230,484 um, longest 2,038 um (release 1.2: 255,560 and 2,577 um)
   * - 2.0-R1
     - Spare flops outside every scan chain would fail the floorplan check
       and the scan shift simulation.
     - high
     - Each spare flop is a scan flop of the design's kind, D tied, SCE on
       ``scan_en``, on its nearest ``clk`` leaf, stitched in placement order
       and counted in the balance.
     - floorplan check and scan shift simulation on the placed and final
       layouts
     - passes in run 17: floorplan check and scan shift on the final layout, the spare flops in the ``clk`` chains of 908 or 909 flops
   * - 2.0-R2
     - A clock-path limit left to sign-off alone, while the requirements ask
       the project to measure it.
     - high
     - The clock report reads every clock-tree pin in both modes at three
       corners against 0.5 ns and fails on a pin over.
     - the clock report in ``make signoff`` and its bad input
     - passes in run 17 in both modes at three corners, and fails on its bad input in the same run
   * - 2.0-R3
     - The builder's rule stops ``repair_timing`` (ODB-0445), and repair on
       clock nets with a rule has stopped with GRT-0183.
     - high
     - Tree built with ``-apply_ndr none``; the rule is made and assigned at
       the end of the tree stage.
     - the global route and the ECO rounds
     - passes in run 17: all 431 nets routed with the rule, clean, 94,331 um at the rule's width and 979 um tapered (``make check-clock-rule``, which fails on its bad input, the unrouted tree-stage database); the global route stage takes the rule off around its repair, and the ECO rounds keep it and route the ruled nets afresh (the second round's detailed route had stopped on about 95 of them with DRT-0206 when they kept their wires, run 15)
   * - 2.0-R4
     - A miss clause that let a sign-off check stay listed while the release
       went on.
     - medium
     - Only this release's own margins may stay listed; a failing or pending
       sign-off check leaves the release not signed off.
     - the release run's verdict
     - release 2.0 signed off by run 17 with nothing pending; the four own targets that it misses are listed in the README with their best figures and causes
   * - 2.0-R5
     - The SRAM pin reasons were to be renewed from the release run, which
       must already contain them.
     - medium
     - They are renewed from the record run, in the same commit as the record.
     - the commit of the record
     - done: run 16 renewed the record, and the reasons were written from it in the same commit (000d6a1), the one that run 17 released


Release 2.1
===========

Release 2.1 changes the status crossing in ``eq_cdc`` and is laid out
afresh. The first row is the case that led to it; the second is a case of
its first layout (run 26), and the third one of its second (run 29).

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 25 22 13

   * - Id
     - Failing case
     - Severity
     - Change
     - Check
     - Result
   * - 2.1-R1
     - ``rst_n`` alone during a status round, reaching ``status_ack``
       before the request synchronizer: the snapshot loads while the
       reset clears the counters, and the register file copies the torn
       word; at a regular load edge the acknowledge rises with the load and
       the reset clears it again, a pulse that the ``pclk`` synchronizer
       can catch.
     - high
     - The load enable is the synchronized request while its copy one
       edge late, a flop without reset, is still low; ``status_ack``, held
       at 0 by the reset, rises one ``clk`` edge after the load
       (specification, *Configuration transfer*).
     - ``make check-cdc-reset`` (unit bench of ``eq_cdc`` with the reset
       tree's skew modelled, 15 resets) and its bad input, ``eq_cdc`` as it
       was
     - passes on the RTL of release 2.1; fails on the bad input with a torn
       copy at six of the 15 points; the eleven runs with the RTL
       assertions pass
   * - 2.1-R2
     - Hold at an SRAM address pin whose SRAM clock comes 0.27 ns after its
       register at ff (``u_srv0``'s ``addr1[7]``, +0.0285 ns in run 26).
       The nets on both sides of the pin inverter are held, so hold repair
       cannot pad the path.
     - medium
     - The ECO's timing rounds put one held ``dlygate4sd3_1`` between the
       register and the inverter of each SRAM pin whose hold slack at ss or
       ff is below 0.05 ns (specification, *Timing budgets*).
     - sign-off hold at ff; ``scripts/floorplan/check_floorplan.py`` holds
       the cell within reach of the inverter and the register, held, and
       driving the inverter alone
     - run 29: four cells, those pins 0.43 ns or more, worst hold +0.047 ns
       elsewhere; the floorplan check passes, and failed by hand on two bad
       inputs (the cell 100 um away; the cell not held); run 31: the same
       four cells, 0.44 ns or more
   * - 2.1-R3
     - Setup in ``shift`` at ss, +0.034 ns in run 29 against the +0.635 ns
       that release 2.0 set: ``rst_n`` to an antenna diode of the reset
       tree, which meets the shift SDC's 10 ns bound with no capture
       latency. The path ran out to two buffers at the west edge, placed
       for side branches, and back; the shift repair did not shorten it.
     - medium
     - The ECO's timing rounds build straight chains of ``buf_16`` over the
       reset tree's slow stretches, passing buffers only, ahead of the
       shift repair (specification, *Timing budgets*).
     - sign-off setup at ss in ``shift``; sign-off equivalence of the final
       netlist with the RTL
     - run 31: three chains, 11 buffers; ``shift`` setup at ss +1.371 ns,
       equivalence passes
   * - 2.1-R4
     - Antenna ratios on the GDS: long met3 and met4 wires into one small
       gate, which the router's checker passed because the kit's cell LEF
       gives the diode's pin a gate area equal to its diffusion, so that
       every diode divided the ratio. The GDS of run 32 (the layout of run
       31) has 59 nets over the technology LEF's side-area limits
       (``sb_timing[1]``'s SCD pin: 8,777 against 4,513 on met3).
     - high
     - The global route stage gives the diode's pin no gate area, and puts
       a buffer at each met3 or met4 gate that 11 diodes would not protect
       (specification, *Floorplan*).
     - ``make check-gds-antenna`` on the final GDS, with the cells' and
       SRAMs' own layout, and its bad input; sign-off antenna
     - run 34: no net over a limit, the nearest 80% of its limit on met1
       and 69 to 70% on met2 to met4; 208 buffers and 2,532 diodes; the bad
       input fails on its two wires joined above met3

