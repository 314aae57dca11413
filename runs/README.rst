.. ============================================================================
.. README.rst : table of flow runs
.. ============================================================================

=========
Flow runs
=========

Each row is one run that decided something, with its record beside this
file. Setup slacks are at the slow corner and hold slacks at the fast corner,
in ps, from the stage reached: the flow's own timing up to run 002 and in
runs 004 and 012, sign-off's after extraction otherwise. Runs 011 to 020
are of the 1.25 GHz grade at 800 ps, the others at 889 ps; run 015's figures
are the flow's on global routes, and run 020, which signed off all four
releases, gives 1.3.1's. Overflow is global
routing's, and the DRC count is the router's. Area counts the cells and the memories.

.. table:: Runs

   ====  =============  =======  =====  ======  =====  ========  ===  ==========  =========================
   Run   Stage reached  Commit   WNS    TNS     Hold   Overflow  DRC  Area (um2)  Decision
   ====  =============  =======  =====  ======  =====  ========  ===  ==========  =========================
   001   Synthesis      a731ec1  n/a    n/a     n/a    n/a       n/a  15,529      SAD_COLUMNS = 9
   002a  Placement      ce9d721  -69.1  -1,853  19.8   0.099     n/a  16,704      Split the SAD adder tree
   002b  Placement      a731ec1  -11.4  -11.4   25.7   0.148     n/a  17,011      Setup repair at placement
   003   Sign-off       94c4150  +27.8  0       +12.7  0         0    17,602      List the crossings
   004   Vt recovery    bf25440  +15.0  0       n/a    0         0    17,602      Keep the recovery stage
   005   Sign-off       0aa307e  +17.9  0       +12.7  0         0    17,602      SIGNOFF PASS
   006   Slack, clocks  e492dd9  +20.4  0       +11.5  0         0    17,225      Hold at its cause
   007   Slack check    eff26a6  +27.8  0       +12.7  n/a       n/a  17,602      Recovery loses no slack
   008   Sign-off       1fe94f4  +25.7  0       +11.5  0         0    17,225      Closing run, SIGNOFF PASS
   009   Release        a73b782  +25.7  0       +11.5  0         0    17,225      Release 1.0, SIGNOFF PASS
   010   Release, ECO   279a4e7  +25.7  0       +11.5  0         0    17,229      Release 1.1, SIGNOFF PASS
   011   Timing probe   279a4e7  -63.3  -29196  n/a    n/a       n/a  17,229      Grade: synthesis at 800 ps
   012   Sign-off       79cb678  +17.5  0       +8.4   0         0    n/a         Grade: 1.1 pins, kernel order
   013   Sign-off       63c6ce9  +11.0  0       +11.1  0         0    17,344      Grade closed
   014   Release        111f2a9  +11.0  0       +11.1  0         0    17,344      Release 1.2, SIGNOFF PASS
   015   Global route   357a427  +15.1  n/a     +15.0  0         n/a  n/a         1.3: no padding, 15 ps margin
   016   Sign-off       58a95a3  +26.1  0       +9.5   0         0    17,142      1.3: band 25 ps, sign-off SPEF
   017   Release        ce4e74b  +26.1  0       +9.5   0         0    17,142      Release 1.3, SIGNOFF PASS
   018   Slack check    0d6149c  +26.6  0       +9.5   n/a       n/a  17,142      1.3.1: bands by path class
   019   Release        47a801a  +26.6  0       +9.5   0         0    17,142      Release 1.3.1, SIGNOFF PASS
   020   Sign-off       eb56aa5  +26.6  0       +9.5   0         0    17,142      Head, SIGNOFF PASS
   ====  =============  =======  =====  ======  =====  ========  ===  ==========  =========================
