Run 4: second ECO on the routed design
======================================

The second ECO (commit 06b53e4, ``flow/eco.tcl`` on the routed database with
parasitics extracted by ``flow/eco_parasitics.tcl``) went after the failures
that run 3 left. Sign-off ran ``--only timing,layout,decks,structure,equiv``
on the result (``build/signoff/eco2``), then ``--only timing,antenna`` after
the pending list was rewritten. The other checks were not run again on this
layout (bench, gatesim, coverage and mutants do not read it).

.. image:: r04_eco.png
   :width: 300

Cause and fix
-------------

- ``scan_en`` was a chain of 18 buf_16 in series, about 19 ns long. The ECO
  removed its 64 buffers and built a grid of eight buf_16 row buffers feeding
  56 buf_8 tiles, with the shift SDC loaded so that ``scan_en`` is not a
  constant during repair. Shift hold was then repaired in the same mode.
- Hold repair had put a ``dlygate4sd3_1`` between 57 SRAM pin inverters and
  their pins (the floorplan check found it on the routed database). Those
  delay cells now sit in front of the inverters, and all 128 inverters are
  clkinv_16.
- Antenna repair added 45 diodes and 3 jumpers, followed by a second detailed
  route.

=========================================  ================  ================
Figure (sign-off)                          Run 3 after ECO   Run 4
=========================================  ================  ================
setup, func, ss                            +0.335 ns         +0.028 ns
hold, func, ff                             +0.065 ns         +0.033 ns
setup, shift, ss                           -21.07 ns         +2.241 ns
hold, shift, ss                            -0.822 ns         +0.221 ns
antenna nets                               6                 0
logic pins over 1.5 ns slew at ss          282               73
clock-pin slew at tt                       780 ps            268 ps
SRAM address and mask pin slew at ss       0.272 ns          0.093 to 0.269 ns
port-register skew at ss                   1.531 ns          1.566 ns
router violations, DRC, LVS                0, 0, clean       0, 0, clean
utilization                                46.2%             46.3%
=========================================  ================  ================

What is still open
------------------

Each item stands in ``signoff/pending`` with its figure.

- The SRAM address and mask pins cannot meet the kit's 0.04 ns limit from a
  clkinv_16 at the nearest legal site, so all 128 are listed under
  ``[[timing.macro_pin]]`` with the measured slew and held to the SDC's
  1.5 ns. This is the outcome that the plan allowed for.
- The trunk from the ``scan_en`` port buffer to its row buffers, and two loads
  on new nets, were repaired with estimated wires only (EST-0027 on new nets),
  so 73 pins still exceed 1.5 ns at ss. A further ECO pass extracted from
  this layout should fix them.
- ``scan_en`` launched from the other shift clock is false-pathed. The
  specification's 10 ns input budget alone fills the 10 ns crossing bound, so
  no ``set_max_delay`` can hold these paths, and the crossing check fails
  on 6,346 scan-enable paths. The budget and the bound need a decision in the
  specification.
- Port-register skew (1.566 ns at ss against 0.5 ns) and the clock-pin slew
  at the core reset synchronizer (268 ps against 150 ps) need changes to the
  clock tree, which this ECO did not make.
- The read-data load of ``u_sta1.u_macro/dout1[7]`` (32.69 fF at tt against
  27.56 fF) needs a buffer at the pin.
- The setup margin in the functional mode fell to +0.028 ns at ss.

The whole flow was not rerun from a clean checkout with these scripts. The
design was placed again at 02:50 from the frozen RTL, so ``build/flow`` holds
a newer placement beside this routed database, and the next ``make`` redoes
the clock tree and routing.
