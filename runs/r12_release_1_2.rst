Run 12: release 1.2, the clean release run of the functional ECO
================================================================

Run 12 is ``make signoff THREADS=8 SIGNOFF_FLAGS="--release --record"`` on a
clean clone of commit 8e2019b, with an empty ``build/`` and an empty
``HOME``. It rebuilt release 1.1 from commit 9ac135e in ``build/release_1_1``
(its final netlist is identical to run 10's), synthesized the release 1.2
RTL, made the ECO on the release 1.1 layout, and ran the own checks with
their bad inputs, the hand-off views and their comparison with release 1.1's.
``make`` exited 2 after 7,780 s (130 min), because its sign-off step stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The tool writes the figure record only in a run of its own. On the same
build, ``signoff run signoff/hull_eq.toml -j 8 --record`` then renewed
``runs/signoff.csv`` (it ended in ``SIGNOFF PASS hull_eq: 30 passed; not applicable: rebuilt, levels, faults, record``), and ``signoff run
signoff/hull_eq.toml -j 12 --release`` ended::

    SIGNOFF PASS hull_eq: 31 passed; not applicable: rebuilt, levels, faults

That record is committed from this run.

The ECO's reports
-----------------

``eco_function``::

    netlist: 465 start cells removed, 1742 cells added (311 registers), 59 register inputs moved
    placement: new cells placed from their mean places by a median of 76.7 um, at most 264.8 um
    scan: 311 registers joined after 82 start registers; chain lengths 366 898 898 898 897 897 897 898
    routing: wires of 284 nets removed
    netlist: 465 nets left without pins and removed
    antennas before repair round 1: 30 nets
    antennas before repair round 2: 1 nets
    antennas after the change: 0 nets
    (and one line per leaf copy: 37 copies of clkbuf_16 for groups of 3 to 10 registers)

``eco_repair``::

    eco_function: setup ss 0.679 ns, hold ss 0.004 ns, hold ff -0.047 ns
    clock leaves: 1 with register pins over 0.2 ns at ss, left as they are in this mode
    wire estimate scaled by 1.41, the median over 2793 nets longer than 200 um
    with the estimate under the extracted values: setup ss 0.679 ns, hold ss 0.004 ns, hold ff -0.047 ns
    func with scan_en free, after repair: setup ss -8.039 ns, hold ss 0.227 ns, hold ff 0.031 ns
    shift after repair: setup ss 1.110 ns, hold ss 0.243 ns, hold ff 0.051 ns
    func after the last slew repair: 0 slew and 0 capacitance violations
    func after the shift edits: setup ss 0.708 ns, hold ss 0.243 ns, hold ff 0.082 ns
    start cells: 0 moved by the repairs and put back
    start cells: 22 resized in place, 9 of them back to their old size for want of room
    ECO: 114 cells added, resized or moved
    ECO: wires of 163 nets removed
    antennas before repair round 1: 10 nets
    antennas before repair round 2: 0 nets
    antennas after the ECO: 0 nets

``eco_wires``::

    eco_repair: setup ss 0.644 ns, hold ss 0.226 ns, hold ff 0.031 ns
    long wire: u_traceback.beat_word\[702\], 244.0 fF of wire, 1 loads on drive_eco_wires_1, 5 near the driver
    long wire: u_traceback.beat_word\[373\], 213.9 fF of wire, 12 loads on drive_eco_wires_2, 3 near the driver
    long wire: u_traceback.beat_word\[631\], 213.6 fF of wire, 1 loads on drive_eco_wires_3, 3 near the driver
    long wire: u_traceback.beat_word\[643\], 200.1 fF of wire, 1 loads on drive_eco_wires_4, 3 near the driver
    long wire: net1340, 417.9 fF of wire, 3 loads on drive_eco_wires_5, 0 near the driver
    long wire: u_chest.u_square.a_q\[11\], 158.7 fF of wire, 6 loads on drive_eco_wires_6, 1 near the driver
    long wire: u_acs.compare_phase\[1\], 156.9 fF of wire, 1 loads on drive_eco_wires_7, 3 near the driver
    long wire: net3949, 256.3 fF of wire, 7 loads on drive_eco_wires_8, 5 near the driver
    long wire: net3959, 252.3 fF of wire, 2 loads on drive_eco_wires_9, 0 near the driver
    long wire: eco_42537_, 114.3 fF of wire, 10 loads on drive_eco_wires_10, 0 near the driver
    long wire: net1101, 363.1 fF of wire, 12 loads on drive_eco_wires_11, 0 near the driver
    long wire: net2143, 327.3 fF of wire, 8 loads on drive_eco_wires_12, 9 near the driver
    long wire: net2500, 146.4 fF of wire, 12 loads on drive_eco_wires_13, 0 near the driver
    long wire: net2145, 352.1 fF of wire, 6 loads on drive_eco_wires_14, 12 near the driver
    over 80% of the slew limit, not mended: clknet_4_7__leaf_irc_clk, a clock, held or port-driven net
    after the long-wire buffers: 0 slew and 0 capacitance violations
    func with scan_en free, after the buffers: setup ss -6.624 ns, hold ss 0.332 ns, hold ff 0.082 ns
    shift after the buffers: setup ss 0.748 ns, hold ss 0.206 ns, hold ff 0.082 ns
    func at the end: setup ss 0.713 ns, hold ss 0.206 ns, hold ff 0.082 ns
    start cells: 0 moved by the repairs and put back
    ECO: 32 cells added, resized or moved
    ECO: wires of 27 nets removed
    antennas before repair round 1: 1 nets
    antennas before repair round 2: 0 nets
    antennas after the ECO: 0 nets

The frozen check, against the release 1.1 database::

    pins, pin_order, outline, placement, clock_tree: pass
    cells_added 1868, cells_removed 465, cells_resized 13, cells_moved 0, nets_rerouted 3111

Before and after
----------------

=============================================  ======================  ======================
Figure (sign-off)                              Run 10 (9ac135e)        Run 12 (8e2019b)
=============================================  ======================  ======================
setup, func, ss                                +0.879 ns               +0.721 ns
setup, shift, ss                               +0.865 ns               +0.735 ns
hold, both modes, ff                           +0.080 ns               +0.078 ns
hold, both modes, tt                           +0.127 ns               +0.110 ns
port registers about the mean, func, ss        0.491 ns (9 ps spare)   0.481 ns (19 ps spare)
port registers about the mean, shift, ss       1.319 ns                1.317 ns
register clock-pin slew at tt                  143 ps (7 ps spare)     143 ps (7 ps spare)
slew and capacitance                           met                     met
standard-cell area                             611,225 um2             630,178 um2
utilization                                    46.3%                   46.7%
registers, longest scan chain                  6,338, 854              6,649, 898
power on the workload at tt                    91.0 mW                 91.3 mW
IR drop                                        0.044%                  0.044%
DRC (236 rules), LVS                           clean                   clean
burst interval                                 1,353 cycles            1,363 cycles
=============================================  ======================  ======================

The own checks' result lines in the make log, the bad inputs' included::

    CELLS PASS
    VIEW CELLS PASS
    FLOORPLAN PASS
    scan: PASS
    XCHECK PASS
    hand-off views in build/handoff: every check passed
    RELEASE VIEWS MATCH
    check_cells.py failed on tests/cases/removed_cell.v as expected
    check_floorplan.py failed on tests/cases/pin_order_swapped.txt as expected
    scan: failed on the swap fault as expected
    scan: failed on the cut fault as expected
    xcheck: failed on the bad input as expected
    run_rtl_checks.sh failed on tests/cases/rtl_checks_snapshot.patch as expected
    abstract without sb_ready: check_handoff.tcl failed as expected
    shifted checks and removed cells: check_handoff.tcl failed as expected
    views against themselves: compare_release.py passed as expected (exit 0)
    rx_valid moved by 0.68 um: compare_release.py failed as expected (exit 1)
    tt view cut in half: compare_release.py failed as expected (exit 1)
    abstract without pins, no ss view: compare_release.py failed as expected (exit 1)
    rx_last hold moved by 30 ps at ff: compare_release.py passed as expected (exit 0)
    HANDOFF BAD INPUTS CAUGHT
    RELEASE COMPARISON BAD INPUTS CAUGHT

The log's FAIL lines are those of the planted bad inputs above, each of
which its check caught.

Stage times (s): cells 4, synth 53, cells 4, synth 51, floorplan 3, macros 2, pins 2, pdn 6, tap 3, scan 3, place 386, cts 192, sram_lef 0, global_route 302, route 852, eco_parasitics_ss_100C_1v60 16, eco_parasitics_ff_n40C_1v95 17, eco 910, eco2_parasitics_ss_100C_1v60 17, eco2_parasitics_ff_n40C_1v95 15, eco2 609, eco3_parasitics_ss_100C_1v60 17, eco3_parasitics_ff_n40C_1v95 16, eco3 491, final 49, gds 10, eco_netlist 4, sram_lef 0, eco_function 767, eco_repair_parasitics_ss_100C_1v60 18, eco_repair_parasitics_ff_n40C_1v95 17, eco_repair 583, eco_wires_parasitics_ss_100C_1v60 19, eco_wires_parasitics_ff_n40C_1v95 19, eco_wires 499, final 48, gds 11, final_picture 5, handoff_abstract 37, handoff_parasitics_ss_100C_1v60 40, handoff_ss_100C_1v60 86, handoff_parasitics_tt_025C_1v80 35, handoff_tt_025C_1v80 91, handoff_parasitics_ff_n40C_1v95 36, handoff_ff_n40C_1v95 93, handoff_func 17, handoff_shift 17, handoff_ports_layout_ss_100C_1v60 35, handoff_ports_model_ss_100C_1v60 1, handoff_ports_layout_ff_n40C_1v95 39, handoff_ports_model_ff_n40C_1v95 1, handoff_abstract 32, handoff_parasitics_ss_100C_1v60 34, handoff_ss_100C_1v60 73, handoff_parasitics_tt_025C_1v80 34, handoff_tt_025C_1v80 70, handoff_parasitics_ff_n40C_1v95 33, handoff_ff_n40C_1v95 87, handoff_func 14, handoff_shift 15, handoff_ports_layout_ss_100C_1v60 41, handoff_ports_model_ss_100C_1v60 1, handoff_ports_layout_ff_n40C_1v95 34, handoff_ports_model_ff_n40C_1v95 1.

The picture draws the ECO's cells in magenta: the new logic west of the
SRAMs beside the estimator's logic, and the cells of the repair rounds
where they went.

.. image:: r12_release_1_2.png
   :width: 320

Weaknesses read on this layout (not sign-off items) are in the README's open
items. Not run on this build: nothing was skipped.
