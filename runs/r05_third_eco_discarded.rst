Run 5: third ECO pass, tried and not kept
=========================================

A further ECO pass on the routed database of run 4 went after the items that
run 4 left open. It was not committed, because it traded them for a new hold
miss and a new antenna net, and the decks were not run on its layout. The
repository's flow still ends with the ECO of run 4. Figures below are from
``signoff run --only timing,layout,structure,equiv`` on its layout; DRC and
LVS were not rerun, and power, IR, clocks, constrained and routing had not
all reported when the pass was stopped.

What it did:

- parasitics extracted from the ECO database of run 4, then ``repair_design``
  on the ``scan_en`` trunk with extracted wires;
- a buffer at each SRAM read-data pin over 27.56 fF (four pins);
- a second clkbuf_16 on the clock leaf that fed the core reset synchronizer,
  taking its five farthest sinks;
- the 128 SRAM pin inverters set back to fixed at the legal site nearest
  their pins.

==========================================  ==================  ==================
Figure (sign-off)                           Run 4               Run 5
==========================================  ==================  ==================
logic pins over 1.5 ns slew at ss           73 (worst 3.201)    51 (worst 1.983)
SRAM read-data load                         32.69 fF at tt      none over
clock-pin slew at tt                        268 ps              226 ps
hold, worst of both modes                   +0.033 ns           -0.440 ns at ss
antenna nets                                0                   1
setup, func, ss                             +0.028 ns           +0.025 ns
inverters more than 25 um from their pins   56                  35
==========================================  ==================  ==================

The hold miss runs from ``sta_write_data1[10]`` into ``u_sta1`` ``din0[10]``,
whose capture leaf arrives 1.47 ns late behind a clock buffer that drives
560 fF. The pass ran no hold repair after its edits, which is the first thing
the next attempt must add. Moving the inverters to the macro edge also put 24
of them more than 25 um from their registers, so the registers need to move
with them.
