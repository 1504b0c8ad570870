Runs
====

One row for each run that decided something. Figures are at ss_100C_1v60
for setup and ff_n40C_1v95 for hold, and come from the stage named.

===  ========  ======================  =====================  ========  ==============  ========  =======  ==========  ================================================
Run  Commit    Stage reached           WNS (ns)               TNS (ns)  Hold (ns)       Overflow  DRC      Area (um2)  Record
===  ========  ======================  =====================  ========  ==============  ========  =======  ==========  ================================================
1    27ea419   synthesis               not run                not run   not run         not run   n/a      488,000     r01_first_synthesis.rst, BMU_COUNT 4
2    dcb0fc3   detailed placement      -4.90                  -170.4    not read        not run   n/a      598,000     r02_placement.rst, BMU_COUNT 8, flow uncommitted
2    b7fef9b   detailed placement      +1.58                  0         +0.050          not run   n/a      545,984     r02_placement.rst, BMU_COUNT 4
3    384c913   routing, full sign-off  -0.225 (shift -21.07)  -0.954    -0.822 (shift)  0         0        603,286     r03_routed_signoff.rst, sign-off
3    14d9096   ECO 1                   +0.335 (shift -21.07)  0         -0.822 (shift)  0         0        603,397     r03_routed_signoff.rst, sign-off --only
4    06b53e4   ECO 2                   +0.028 (shift +2.241)  0         +0.033          0         0        607,609     r04_second_eco.rst, sign-off --only
5    not kept  ECO 3                   +0.025                 0         -0.440          0         not run  not read    r05_third_eco_discarded.rst, sign-off --only
6    1ace53e   global route            +0.525 (flow)          0         -0.026 (flow)   0         not run  not read    r06_clock_plan_first_rebuild.rst, stopped in routing
7    c44d6b2   full sign-off, clean    +0.874 (shift -2.222)  0         -0.397 (shift)  0         0        605,497     r07_clean_rebuild.rst, clean checkout
8    3945178   full sign-off, clean    +0.883 (shift -0.202)  0         -0.038          0         0        608,575     r08_release.rst, release 1.0
9    575b017   full sign-off           +0.870 (shift +0.904)  0         +0.021          0         0        610,872     r09_two_round_eco.rst, route reused from run 8
10   9ac135e   full sign-off, clean    +0.879 (shift +0.865)  0         +0.080          0         0        611,225     r10_clean_three_round_eco.rst, SIGNOFF PASS
11   ea73886   functional ECO          +0.779 (shift +0.746)  0         +0.081          0         0        628,964     r11_functional_eco.rst, working build, record only
12   8e2019b   full sign-off, clean    +0.721 (shift +0.735)  0         +0.078          0         0        630,178     r12_release_1_2.rst, release 1.2, SIGNOFF PASS
13   b13a295   detailed routing        +0.301 (flow)          0         -0.337 (flow)   0         not run  not read    r13_release_2_0_development.rst, working build, tree and rule attempts
14   9c65235   full sign-off, resumed  +0.516 (shift +0.828)  0         +0.050          0         0        667,810     r14_release_2_0_record.rst, SIGNOFF FAIL (routing, clocks, electrical)
15   11fedce   sign-off, ECO by hand   +1.026 (shift +0.924)  0         +0.036          0         0        657,696     r15_banded_clock_tree.rst, working build, SIGNOFF FAIL (electrical, record)
16   d5ff1aa   record sign-off         +1.027 (shift +0.949)  0         +0.038          0         0        656,979     r16_release_2_0_figure_record.rst, SIGNOFF PASS, record renewed
17   000d6a1   clean release sign-off  +1.027 (shift +0.949)  0         +0.038          0         0        656,979     r17_release_2_0.rst, SIGNOFF PASS --release, release 2.0
18   830d256   full sign-off, record   +0.558 (shift +1.348)  0         +0.050          0         0        655,111     r18_status_mend_record.rst, working build from empty, SIGNOFF FAIL (clocks), record written
19   dc7e28f   record sign-off         +0.555 (shift +1.350)  0         +0.008          0         0        655,103     r19_clock_round_centroid.rst, working build, SIGNOFF PASS, record not kept
20   dc7e28f   first ECO round         not read               not read  not read        0         0        not read    r22_r23_clean_release_attempts.rst, clean clone, stopped by hand, route as run 18
21   c2a8c86   full sign-off, seeded   +0.557 (shift +1.347)  0         +0.043          0         0        655,098     r21_clock_round_halfway.rst, SIGNOFF PASS, then --release PASS, release 2.1
22   c2a8c86   global route            not read               not read  not read        27        not run  not read    r22_r23_clean_release_attempts.rst, clean clone, global route failed
23   c2a8c86   global route            not read               not read  not read        27        not run  not read    r22_r23_clean_release_attempts.rst, clean clone, global route failed
24   b0f4af7   global route            not read               not read  not read        not read  not run  not read    r24_tree_and_global_route_probes.rst, clean clone, stopped by hand
25   733834a   first ECO round         +0.657 (flow)          0         +0.022 (flow)   0         not run  not read    r26_release_2_1.rst, clean clone, DRT-1231 in the first ECO round
25   cf90703   full sign-off, resumed  +0.842 (shift +0.122)  0         +0.029          0         0        653,408     r26_release_2_1.rst, resumed at the ECO, SIGNOFF FAIL (record), record written
26   cf90703   clean release sign-off  +0.842 (shift +0.122)  0         +0.029          0         0        653,408     r26_release_2_1.rst, clean clone, SIGNOFF PASS --release, release 2.1's first layout, replaced by run 29's
27   f5a3e84   full sign-off, resumed  +0.812 (shift +0.034)  0         +0.047          0         0        653,229     r29_sram_pin_hold.rst, resumed from run 26's route, SIGNOFF FAIL (record), record written
28   f5a3e84   third ECO round         not read               not read  not read        0         not run  not read    r29_sram_pin_hold.rst, clean clone, stopped by hand, route and two ECO rounds as run 27
29   0e27823   clean release sign-off  +0.812 (shift +0.034)  0         +0.047          0         0        653,229     r29_sram_pin_hold.rst, clean clone, SIGNOFF PASS --release, release 2.1's second layout, replaced by run 31's
30   a3f9835   full sign-off, resumed  +0.841 (shift +1.371)  0         +0.043          0         0        653,230     r31_shift_reset_trunks.rst, resumed from run 29's route, record written, SIGNOFF PASS
31   6c2944c   clean release sign-off  +0.841 (shift +1.371)  0         +0.043          0         0        653,230     r31_shift_reset_trunks.rst, clean clone, SIGNOFF PASS --release, release 2.1
32   b750cf7   GDS, antenna check      not run                not run   not run         0         not run  not run     r34_antenna_ratios.rst, clean clone, run 31's routed database, 59 nets over antenna limits on the GDS
33   72cd21b   partial sign-off        +0.606 (shift +1.305)  0         +0.046          0         not run  653,902     r34_antenna_ratios.rst, resumed from run 32's tree stage, record written, GDS antenna check passes
34   f201ee8   clean release sign-off  +0.606 (shift +1.305)  0         +0.046          0         0        653,902     r34_antenna_ratios.rst, clean clone, SIGNOFF PASS --release, port hold report fails, release 2.1
===  ========  ======================  =====================  ========  ==============  ========  =======  ==========  ================================================

Area is standard-cell area without macros (1,519,579 um2 for the six SRAMs).
Hold at placement is with ideal clocks. From run 3 on, WNS is the functional
mode's at ss and hold the worst of both modes, both from sign-off's own
extraction; DRC is the kit's KLayout deck on the GDS.
