.. ----------------------------------------------------------------------
.. runs.rst: table of implementation runs
.. ----------------------------------------------------------------------

Runs
====

Each run that decided something is listed below with its record. Setup
slack is at the slow corner in the functional mode (ideal clocks before
the tree), hold is at the fast corner once the tree is built, and the area
is the standard-cell area. From R11 on, WNS and hold are the sign-off
command's, on extracted parasitics, hold being the worst over all corners
(the slow corner in R12 and R13, the fast one from R14 on), and DRC
counts the deck's markers in judged rules (R11: M6.W.2 195, V7.M7.EN.1 73,
on 92 of 459 windows); the router itself ended with none in both runs.

===  ============  ===========  ==========  ===========  =======  ========  =======  ===========  ===============================
Run  RTL commit    Stage        WNS (ps)    TNS (ps)     Hold     Overflow  DRC      Area (um2)   Decision
===  ============  ===========  ==========  ===========  =======  ========  =======  ===========  ===============================
R01  fb756b8       synthesis    not timed   not timed    --       --        --       10,204       LANES = 2 (74,300 cells at 3)
R02  e919397       placement    -30.1       -1,749.8     --       --        --       not kept     transport register on samples
R03  a564f8c       placement    +16.1       0            -10.5    --        --       9,882        placement closed at 889 ps
R04  a564f8c       global rt    -343.1      -27,856.0    -92.1    0         --       not kept     re-read SDC after the tree
R05  5ab3421       detail rt    -49.4       -49.4        +10.0    0         --       10,915       straps off SRAM pins, reset bound
R06  5ab3421       detail rt    +0.1        0            +10.0    0         --       not kept     SRAM wall on the M4 track pitch
R08  b54a03e       detail rt    +0.1        0            +10.0    0         21,743   10,868       routing in progress (iteration 0)
R09  b54a03e       detail rt    +1.2        0            +10.0    0         8,878    not kept     capacity by layer (machine shut down)
R10  d07b1ec       detail rt    +0.03       0            +10.0    0         12       10,805       frozen RTL; stopped at 300 min
R11  60776f4       sign-off     +7.0        0            -1.5     0         268      10,805       word gates spread: routed in 19 min
R12  60776f4       sign-off     +8.5        0            +3.4     0         0        11,064       SIGNOFF PASS (commit ff12ba5)
R13  60776f4       sign-off     +8.5        0            +3.4     0         0        11,064       repeat of R12 (d66b118); ECO cause
R14  60776f4       sign-off     +9.2        0            +5.8     0         0        11,065       ECO to 8 ps; chain check failed
R15  60776f4       sign-off     +8.3        0            +6.0     0         0        11,065       SIGNOFF PASS, all scripts (5c7fa20)
R16  60776f4       sign-off     +8.3        0            +6.0     0         0        11,065       release 1.0, --release PASS (180c17f)
R17  60776f4       measures     +8.3        0            +6.0     0         0        11,065       77% of hold buffers on scan links
R18  60776f4       drc-whole    +8.3        0            +6.0     0         0 (459)  11,065       whole-die stand-in passes on 1.0
R19  60776f4       global rt    -2.1        not read     --       0         --       not kept     chains along the tree, SLVT tree
R20  60776f4       sign-off     +17.5       0            +3.9     0         0        10,296       candidate 1e19d6b: 2,296 hold buffers
R21  60776f4       tree stage   +11.3       not read     +9.3     --        --       not kept     lower tree levels LVT: clock -34%
R22  60776f4       sign-off     +16.9       0            +8.0     0         0        10,197       release 1.1 record (27a68b5)
R23  60776f4       sign-off     +16.9       0            +8.0     0         0        10,197       release 1.1, --release PASS (493ed20)
R24  60776f4+ECO   sign-off     +3.9        0            +8.0     0         0        10,198       release 1.2 ECO: 11 cells in, 4 out
R25  60776f4+ECO   sign-off     +16.6       0            +8.0     0         0        10,199       scan_en tree ECO, --release PASS
===  ============  ===========  ==========  ===========  =======  ========  =======  ===========  ===============================
