Run 6: first rebuild with the clock plan, stopped at detailed routing
======================================================================

Run 6 rebuilt the block from the frozen RTL at commit 1ace53e, with the
clock plan in the tree stage, the ``scan_en`` tree and the capture registers
placed at placement, the SRAM pin inverters made ``clkinv_16`` at the tap
stage, the chain ends at their scan pins, and the shift clocks timed as one.
It was stopped during detailed routing, because global routing showed that
the capture registers behind the six SRAM capture gates were clocked far
late. Nothing of it was signed off. The figures are the flow's own, from its
logs in ``build/flow``.

Placement first failed at the tree stage's hold repair: nine shift paths from
an SRAM pin register into the next flop of its chain missed hold by up to
0.26 ns at ff, and repair could not touch them, since the pin register's
output net is held for the inverter. The chains now leave every pin register
through a ``dlygate4sd3_1`` (``flow/scan_stitch.tcl``), whose output net the
later hold repairs can buffer. The rerun of placement and tree passed hold.

=========================================  ==========================  ==========================
Figure                                     Run 4 (tree stage)          Run 6 (tree stage)
=========================================  ==========================  ==========================
``clk`` mean arrival at ss                 5.6 ns (sign-off, routed)   5.2 ns (placement estimate)
port registers about the mean, ss          -0.5 to +1.57 ns (routed)   -0.22 to +0.24 ns
setup, ss, after the tree's repair         not recorded                +1.989 ns
hold, ff, after the tree's repair          not recorded                +0.058 ns
=========================================  ==========================  ==========================

At global routing the flow reported, before its repair::

    global route: setup ss -3.919 ns, hold ff -0.164 ns

and after it ``wns_ss 0.525``, ``whs_ff -0.026``. The worst path ran from a
statistics capture register, whose clock arrived at 8.02 ns, into the
statistics update, whose clock arrived at 5.12 ns. The capture gate had been
hung on the leaf of its wrapper's chip-select register, and the leaf-slew
step had copied leaves onto the root net of the wrapper branch, which then
drove 25 loads with a 0.85 ns edge at ss.

Fixes that went into run 7, each judged on the tree stage's placement
estimate before routing:

- Each SRAM clock pin and capture gate gets a ``clkbuf_16`` of its own, fed
  from the root of its wrapper's branch. The capture registers then arrive
  at 5.14 to 5.46 ns against a mean of 5.16 ns.
- A leaf copy is made only where its parent drives seven cells or fewer, and
  in two rounds at most. The worst register clock pin is then at 0.251 ns of
  slew at ss.
- ``pclk`` gets a buffer at its pin, as ``clk`` has.

Not run on this layout: detailed routing, the ECO, the GDS and every sign-off
check.
