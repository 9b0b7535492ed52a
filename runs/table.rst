Runs
====

Slow corner, func mode, ideal clocks, wires estimated from placement. Hold is
read with ideal clocks before any hold repair. Overflow is the global router's
total overflow on the placed design. Area is the placed standard cell area
without macros. Nothing has been routed in detail yet, so there is no DRC
count.

====  ======  ===========  ========  =======  =======  ========  ====  ===========  ===============================
Run   Level   Stage        WNS (ns)  TNS      Hold     Overflow  DRC   Area (um2)   Note
====  ======  ===========  ========  =======  =======  ========  ====  ===========  ===============================
002   lane    placement    +0.322    0.000    -0.287   n/a       n/a   382,454      24 taps, 1021.44 x 941.22 um
002   lane    placement    +0.285    0.000    -0.228   0         n/a   352,961      16 taps, 995.04 x 914.76 um
003   top     placement    +0.229    0.000    +0.201   46,994    n/a   456,481      band 29 rows, 81.6 %
003   top     placement    +0.225    0.000    +0.225   18,198    n/a   455,453      band 40 rows, 62.4 %
003   top     placement    +0.028    0.000    +0.247   n/a       n/a   454,355      later RTL, band 29 rows, 81.2 %
004   lane    placement    +0.326    0.000    -0.216   n/a       n/a   354,082       16 taps, 1024.80 x 892.08 um
004   top     placement    +0.008    0.000    +0.204   n/a       n/a   455,137      band 43 rows, 57.4 %
====  ======  ===========  ========  =======  =======  ========  ====  ===========  ===============================
