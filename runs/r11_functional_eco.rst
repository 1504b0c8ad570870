Run 11: the window-rule change as a functional ECO on the release 1.1 layout
============================================================================

Run 11 is the development of the ECO in the working build, on the release
1.1 layout rebuilt from commit 9ac135e (its final netlist is identical to
run 10's). The window-rule change (commit e495e20) touches only the channel
estimator's window choice, so the ECO replaces the logic in front of the
estimator's ``window``, ``energy``, ``threshold`` and ``search_done``
registers and adds the 311 registers of the energy store and the second
pass. The scripts are those of commit ea73886; the sign-off ran on the
working build with ``signoff run signoff/hull_eq.toml -j 8``.

How the ECO is made
-------------------

- ``flow/eco_netlist.py`` reads the release 1.1 final netlist and the flow's
  synthesis of the new RTL. For each register named in
  ``flow/eco_registers.txt`` it takes the new logic in front of the data
  pin, up to registers, macros and ports, and joins it to the start
  netlist by register name. In the start netlist it removes the cells in
  front of the same data pins that feed nothing else: 465 cells. It adds
  1,431 logic cells and the 311 registers as scan flops with their RTL
  names.
- ``flow/eco_function.tcl`` makes the change on the release 1.1 database,
  places the new cells with every start cell locked, gives the new
  registers 37 copies of the nearest estimator clock leaves, fed from the
  leaf's input, stitches each new register into the chain of its nearest
  start register, and routes the nets that the change touched.
- Two repair rounds follow, each on its own extraction of the round before:
  ``eco_repair`` (``flow/eco.tcl`` in mode ``timing``: slew, capacitance,
  setup and hold in both modes, no clock-leaf edits) and ``eco_wires`` (mode
  ``drive``: long wires, then hold). A start cell may be resized in place,
  and takes its old size back where its row has no room. None is moved or
  removed: buffer removal is off in these rounds. Each round's report lists
  every edit.

Attempts
--------

The placement and the routing took five tries before the one kept. Each was
judged at global route, and each was stopped when it was clearly not
converging.

=====  ==============================================================  ===========================================================================
Try    Placement and routing                                           Result and cause
=====  ==============================================================  ===========================================================================
1      incremental global route, cells and nets deleted inside it      crash in ``GlobalRouter::updateDirtyRoutes``; the old cells now go first
2      new cells at the mean place of their neighbours, legalized      20 um bins at 100% to 137%; the incremental global route ran its maze
                                                                       stage for over 10 minutes, stopped
3      those places spread to twice their distance from the centre     no change (the places coincide), stopped
4      bins of 10 um filled to 60%                                     incremental global route over 20 minutes, stopped; a full global route of
                                                                       the same layout ended with 9,488 overflowing edges
5      bins filled to 40%, full global route allowing congestion       wire length up by 330 mm; detailed route at 52,258 violations in its
                                                                       first pass, stopped
6      global placement of the new cells only (start cells locked),    kept: half-perimeter wire length up by 34 mm, the global route has no
       density 0.55, full global route                                 overflow, and the detailed route ends with 0 violations
=====  ==============================================================  ===========================================================================

The global router routes only the nets without wires and takes the existing
wires as blockages, so a dense block of new logic next to the estimator's
routed logic finds no room. Global placement spreads the new logic over the
free rows west of the SRAMs, beside the estimator's logic. Two flow faults
were also fixed on the way: the list of start cells was first written
before the removal (the repair round stopped on a removed cell), and the
start cells were first held ``dont_touch`` in the repair rounds, which
stopped the resizer on the first load pin that it could not buffer
(``RSZ-3006``).

The ECO's reports
-----------------

``eco_function``::

    netlist: 465 start cells removed, 1742 cells added (311 registers), 59 register inputs moved
    placement: new cells placed from their mean places by a median of 76.7 um, at most 264.8 um
    scan: 311 registers joined after 123 start registers; chain lengths 366 853 1026 980 864 853 853 854
    routing: wires of 284 nets removed
    netlist: 465 nets left without pins and removed
    antennas after the change: 0 nets

``eco_repair``::

    eco_function: setup ss 0.707 ns, hold ss -0.024 ns, hold ff -0.056 ns
    func with scan_en free, after repair: setup ss -7.759 ns, hold ss 0.226 ns, hold ff 0.031 ns
    shift after repair: setup ss 1.114 ns, hold ss 0.171 ns, hold ff 0.054 ns
    func after the last slew repair: 0 slew and 0 capacitance violations
    func after the shift edits: setup ss 0.769 ns, hold ss 0.273 ns, hold ff 0.081 ns
    start cells: 9 resized in place, 3 of them back to their old size for want of room
    ECO: 65 cells added, resized or moved

``eco_wires``::

    eco_repair: setup ss 0.689 ns, hold ss 0.207 ns, hold ff 0.025 ns
    long wire: net1340, 417.9 fF of wire, 3 loads on drive_eco_wires_1, 0 near the driver
    ... (5 nets, 33.4 to 417.9 fF of wire)
    after the long-wire buffers: 0 slew and 0 capacitance violations
    shift after the buffers: setup ss 0.747 ns, hold ss 0.281 ns, hold ff 0.081 ns
    func at the end: setup ss 0.770 ns, hold ss 0.281 ns, hold ff 0.081 ns
    ECO: 17 cells added, resized or moved

The "scan_en free" line times the functional mode with the shift paths
live, as in release 1.1, and is not a sign-off figure.

Sign-off of the working build
-----------------------------

``signoff run signoff/hull_eq.toml -j 8`` on the working build ended::

    SIGNOFF FAIL hull_eq (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

``record`` failed only because four figures moved from release 1.1's record
(cell area 628,964 um2 against 611,225, synthesized cells 52,400 against
51,058, timed endpoints 35,385 against 33,807, excepted endpoints 1,894
against 1,860), as a changed design must; the release run renews the record
(run 12). The frozen check passed against the release 1.1 database, with the
465 removed cells, the 37 leaf copies and the new registers' clock pins named
under ``except``::

    frozen: pins, pin_order, outline, placement, clock_tree pass
    cells_added 1827, cells_removed 465, cells_resized 6, cells_moved 0, nets_rerouted 2813

=============================================  ====================  ====================
Figure (sign-off)                              Run 10 (9ac135e)      Run 11 (working)
=============================================  ====================  ====================
setup, func, ss                                +0.879 ns             +0.779 ns
setup, shift, ss                               +0.865 ns             +0.746 ns
hold, both modes, ff                           +0.080 ns             +0.081 ns
hold, both modes, tt                           +0.127 ns             +0.111 ns
port registers about the mean, func, ss        0.491 ns              0.476 ns (limit 0.5)
port registers about the mean, shift, ss       1.319 ns              1.310 ns (limit 1.5)
register clock-pin slew at tt                  143 ps                143 ps (limit 150)
slew and capacitance                           met                   met
standard-cell area                             611,225 um2           628,964 um2
registers                                      6,338                 6,649
power on the workload at tt                    91.0 mW               91.3 mW
IR drop                                        0.044%                0.044%
DRC (236 rules) / LVS                          clean / clean         clean / clean
burst interval                                 1,353 cycles          1,363 cycles
=============================================  ====================  ====================

Equivalence proved all 6,649 registers' next states, 106 outputs and 350
macro inputs against the flow's synthesis of the release 1.2 RTL, and the
``rtl`` check matched the RTL (6,677 of 6,702 points proved, the rest in 64
random runs of 20,000 cycles). The eleven testbench runs passed on the
synthesized and final netlists. In the working build the scan shift of all
eight chains passed on the netlist of ``eco_function``, the hand-off views passed their
check, and the comparison with release 1.1's views found the abstract's
pins equal and 43 port arcs moved by more than 20 ps (integration notes,
*Release 1.2*).

The worst setup path at ss is now ``smp_write_address[0]`` to
``counters[45]`` (+0.779 ns), outside the estimator, and the worst hold at ff
(+0.081 ns) is a scan path from a new register, ``u_chest.run_peak[25]`` to
the SCD pin of ``u_ingress.entry1[52]``.

Not run on this build: the floorplan check, the own checks' bad inputs,
the clock report and the RTL assertions.

The first clean release run, of commit ea73886, was stopped after its
floorplan check failed on the final layout::

    note: scan chains [366, 853, 1026, 980, 864, 853, 853, 854]
    FAIL clk chains are not balanced: [853, 1026, 980, 864, 853, 853, 854]

The specification keeps the ``clk`` chains within one flop of each other,
and stitching each new register after the nearest register of the
estimator had put them all into chains 2 to 4. Commit c2f1cc0 gives each
``clk`` chain its share (44 or 45) of the new registers, each after the
nearest register of a chain that still has room; in the working build the
chains came out at 898, 898, 898, 897, 897, 897 and 898 flops, and the
floorplan check and the scan shift of the final netlist passed.

The longer scan connections gave the repair round more to do (22 start cells
resized, 114 edits), and ``signoff run --only
frozen,slack,clocks,electrical,structure,equiv`` on that working build failed
the frozen check alone::

    fail placement: 4 changes: _55574_ (was 75.9 1142.4 MX, is 76.82 1139.68 R0), _66810_ (was 55.2 2306.56 MX, is 55.2 2303.84 R0), _82818_ (was 92.92 1142.4 MX, is 96.14 1142.4 MX), u_chest.history[0][21]$_SDFFCE_PN0P_ (was 77.28 1142.4 MX, is 75.9 1142.4 MX)

The clean run of commit c2f1cc0 was stopped in its release 1.1 build.
Commit 86a0d3d first put every start cell that a repair had moved back to
its place before the round legalizes its own cells, but the rerun of the
repair round reported none moved by the repairs, and the four cells were
still moved in its output: the antenna repair at the end of the round, which
legalizes its diodes itself, had moved them while they were unlocked. The
clean run of 86a0d3d was stopped too, and commit 8e2019b locks every cell
while the antenna repair runs, in the repair rounds and in the functional
stage. Run 12 is the clean release run of that commit.
