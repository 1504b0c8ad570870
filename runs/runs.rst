Runs
====

One row for each run that decided something. Figures are at ss_100C_1v60
for setup and ff_n40C_1v95 for hold, and come from the stage named.

===  =======  ==================  ========  ========  =========  ========  ===  ==========  ================================================
Run  Commit   Stage reached       WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Area (um2)  Record
===  =======  ==================  ========  ========  =========  ========  ===  ==========  ================================================
1    27ea419  synthesis           not run   not run   not run    not run   n/a  488,000     r01_first_synthesis.rst, BMU_COUNT 4
2    dcb0fc3  detailed placement  -4.90     -170.4    not read   not run   n/a  598,000     r02_placement.rst, BMU_COUNT 8, flow uncommitted
2    b7fef9b  detailed placement  +1.58     0         +0.050     not run   n/a  545,984     r02_placement.rst, BMU_COUNT 4
===  =======  ==================  ========  ========  =========  ========  ===  ==========  ================================================

Area is standard-cell area without macros (1,519,579 um2 for the six SRAMs).
Hold at placement is with ideal clocks.
