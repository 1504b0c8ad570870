Runs 20, 22 and 23: clean one-command release runs
==================================================

Each of these runs is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a
fresh clone with an empty ``build/`` and an empty ``HOME``, started from
``env -i`` with only ``PATH``, ``PDK_ROOT``, ``PDK``, ``FLOW_HOME`` and
``PYTHON_EXE`` set.

Run 20, commit dc7e28f (the clock round with the buffer moved to the
centroid of its loads), was stopped by hand at the first ECO round's
extraction once run 19 had shown that move's hold cost. Up to there its
outputs equal run 18's: ``synth.v``, ``place.odb``, ``cts.odb`` and
``route.odb`` byte for byte, and the global route's log line for line (no
overflow).

Runs 22 and 23, commit c2a8c86 (release 2.1), both stopped in the global
route stage after about 760 s::

    Total          2019257        459951           22.78%             1 /  4 / 27
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    global_route: FAILED after 764 s

Their synthesis and placement outputs equal run 18's byte for byte, and the
tree stage's log and netlist equal run 20's line for line, but its database
differs: the DEF of ``cts.odb`` differs from run 20's in two lines only, the
orientation of two feed buffers of the trellis unit's gate::

    run 20:  clk_feed_u_trellis_gate_14915 ... PLACED ( 87400 1044480 ) S
             clk_feed_u_trellis_gate_14916 ... PLACED ( 87400 582080 ) FS
    run 23:  clk_feed_u_trellis_gate_14915 ... PLACED ( 87400 1044480 ) FS
             clk_feed_u_trellis_gate_14916 ... PLACED ( 87400 582080 ) S

From that database the global route took a different course from its
first difference on (it dropped the clock rule from
``clk_feed_u_smp1_2_net4890`` and ``clk_feed_u_sta1_1_net4876``, where run
18 dropped it from ``clk_trunk_spur_4_net``) and ended with 27 overflows on
met2 to met4, which the stage treats as a failure. Runs 22 and 23 gave the
same database and the same failure; runs 18 and 20 gave the other database
and routed. The stage's input hash was the same in all four. Which step of
the tree stage chooses the orientation, and why it differs between runs
with the same inputs and thread count, was not found. Runs 22 and 23 each
ran beside other flows on the machine, as did runs 18 and 20.

Two more runs of the tree stage alone (``make cts THREADS=8`` under
``env -i``, in two clones of dc7e28f and c2a8c86 seeded with run 23's
placement, side by side) both gave run 23's database (same ``md5sum``). Of
six runs of the tree stage on these inputs, four gave the database that
does not route globally, so a clean ``make`` of release 2.1 is more likely
to stop in the global route than not.
