Runs
====

Func mode. Up to placement: slow corner, ideal clocks, wires estimated from
placement, hold read before any hold repair. From run 005 on: propagated
clocks after the tree, slow and fast corner together (WNS and TNS are the
slow corner's, hold the fast corner's), wires extracted after detailed
routing. Overflow is the global router's total overflow, DRC the detailed
router's markers. Area is the standard cell area without macros.

===  =====  ==========  ========  ======  ======  ========  =====  ==========  ===================================
Run  Level  Stage       WNS (ns)  TNS     Hold    Overflow  DRC    Area (um2)  Note
===  =====  ==========  ========  ======  ======  ========  =====  ==========  ===================================
002  lane   placement   +0.322    0.000   -0.287  n/a       n/a    382,454     24 taps, 1021.44 x 941.22 um
002  lane   placement   +0.285    0.000   -0.228  0         n/a    352,961     16 taps, 995.04 x 914.76 um
003  top    placement   +0.229    0.000   +0.201  46,994    n/a    456,481     band 29 rows, 81.6 %
003  top    placement   +0.225    0.000   +0.225  18,198    n/a    455,453     band 40 rows, 62.4 %
003  top    placement   +0.028    0.000   +0.247  n/a       n/a    454,355     later RTL, band 29 rows, 81.2 %
004  lane   placement   +0.326    0.000   -0.216  n/a       n/a    354,082     16 taps, 1024.80 x 892.08 um
004  top    placement   +0.008    0.000   +0.204  n/a       n/a    455,137     band 43 rows, 57.4 %
005  lane   route       +0.324    0.000   +0.039  0         5      n/a         first route, pins on VSS via stacks
005  lane   route       +0.268    0.000   +0.044  0         0      363,945     pins clear of the straps
007  top    global rt.  +0.206    0.000   +0.050  21,649    n/a    n/a         logic in the channels
007  top    route       +0.611    0.000   +0.054  21,649    6,574  n/a         routed with overflow, discarded
007  top    global rt.  +0.712    0.000   +0.051  1,799     n/a    n/a         channels kept free
007  top    global rt.  +0.771    0.000   +0.051  202       n/a    n/a         Metal3 adjustment 0.3
007  top    route       +0.771    0.000   +0.056  28        1,358  n/a         pins inside the lanes' obstruction
007  top    route       +0.717    0.000   +0.054  34        11     n/a         pins opened, VDD stacks left
007  top    route       +0.676    0.000   +0.063  53        0      469,747     pins clear of both straps
009  lane   route       +0.268    0.000   +0.063  1         0      365,994     234 rows, 1024.80 x 884.52 um
009  top    route       +0.419    0.000   +0.082  2,340     280    n/a         strip rows cut, discarded
009  top    route       +0.418    0.000   +0.095  461       0      490,625     port strip, shift hold repair
010  lane   route       +0.268    0.000   +0.063  1         0      365,994     shift hold ends on phase_code
010  top    route       +0.244    0.000   +0.063  128       0      n/a         rxclk mux in the centre slice
010  top    placement   -0.618    -0.875  +0.367  n/a       n/a    n/a         lockup latch into a scan data pin
011  lane   sign-off    +0.267    0.000   +0.031  n/a       0      366,108     SIGNOFF PASS
012  top    sign-off    +0.153    0.000   +0.020  n/a       239    466,660     drc open, all else passes
014  lane   placement   +0.234    0.000   -0.249  n/a       n/a    n/a         233 rows inset from the outline
014  top    placement   +0.082    0.000   +0.055  n/a       n/a    n/a         scan data bounded, 600 um wires
014  top    route       +0.075    0.000   +0.078  n/a       0      n/a         test clock balanced at lane pins
015  both   sign-off    n/a       n/a     n/a     n/a       0      n/a         clean clone of 42be15c, drc passes
016  lane   sign-off    +0.245    0.000   +0.035  n/a       0      366,835     OPEN on test=reset_minimum
016  top    sign-off    +0.102    0.000   +0.077  n/a       0      493,860     FAIL on one slew, OPEN as lane
017  lane   sign-off    +0.245    0.000   +0.035  n/a       0      366,835     SIGNOFF PASS
017  top    sign-off    +0.394    0.000   +0.076  n/a       0      490,487     SIGNOFF PASS, nearest-flop stitch
018  both   sign-off    +0.394    0.000   +0.076  n/a       0      490,487     clean clone of 14672bf, --release PASS
019  lane   sign-off    +0.245    0.000   +0.035  n/a       0      366,835     SIGNOFF PASS, release 1.0 rebuilt
019  top    sign-off    +0.394    0.000   +0.076  n/a       0      490,487     SIGNOFF PASS, release 1.0 rebuilt
019  eco1   sign-off    +0.394    0.000   +0.093  n/a       0      491,076     SIGNOFF PASS, 34 cells added
020  both   checks      n/a       n/a     n/a     n/a       n/a    n/a         four-state on netlists, RC classes
021  all    sign-off    +0.394    0.000   +0.093  n/a       0      491,076     clean clone of 16aff6e, --release PASS
022  both   power       n/a       n/a     n/a     n/a       n/a    n/a         baseline 33.10 mW lane, 165.6 block
023  lane   route       +0.219    0.000   +0.012  n/a       0      n/a         160 um clusters, 31.63 mW
023  top    route       +0.106    0.000   +0.018  n/a       0      n/a         top gates and tree, 155.96 mW
024  lane   sign-off    +0.315    0.000   +0.033  n/a       0      369,573     SIGNOFF PASS, 29.54 mW
024  top    sign-off    +0.053    0.000   +0.066  n/a       n/a    505,521     all but drc pass, 142.38 mW
025  both   sign-off    +0.053    0.000   +0.033  n/a       0      505,521     clean clone of 9c0852c, pins moved
026  top    sign-off    +0.062    0.000   +0.053  n/a       n/a    n/a         1.1's pins, Gray min 0.95, run 7
027  lane   sign-off    +0.293    0.000   +0.022  n/a       0      370,310     SIGNOFF PASS, 29.85 mW, --release
027  top    sign-off    +0.062    0.000   +0.053  n/a       0      496,503     SIGNOFF PASS, 142.53 mW, --release
028  top    sign-off    +0.062    0.000   +0.053  n/a       n/a    496,503     shift hold by class, 2.0 measured
028  top    sign-off    +0.067    0.000   +0.034  n/a       n/a    482,373     run 4 kept: 262 routed repair cells
029  lane   placement   n/a       n/a     n/a     n/a       n/a    372,865     run 3: util 0.602, check-lane fails
029  top    routed      n/a       n/a     -0.025  n/a       n/a    n/a         run 3: shift hold fast, extracted
029  both   sign-off    +0.131    0.000   -0.001  n/a       n/a    n/a         run 4: lane hold, top port buffer
029  top    sign-off    +0.048    0.000   +0.027  n/a       n/a    n/a         run 5: flat shift hold -0.018
029  top    sign-off    +0.048    0.000   +0.027  n/a       n/a    499,360     run 6 kept: 586 hold cells at top
029  lane   sign-off    +0.288    0.000   +0.001  n/a       n/a    378,450     run 6 kept: 971 spare cells
030  lane   sign-off    +0.288    0.000   +0.001  n/a       0      378,450     SIGNOFF PASS, 29.77 mW, --release
030  top    sign-off    +0.048    0.000   +0.027  n/a       0      499,360     SIGNOFF PASS, 142.89 mW, --release
031  lane   eco2 route  n/a       n/a     n/a     n/a       0      n/a         run 1: 71 um of Metal4 on a port net
031  lane   eco2 route  n/a       n/a     n/a     n/a       592    n/a         run 2: held patches grown, off grid
031  lane   sign-off    +0.288    0.000   +0.001  n/a       0      378,446     run 3: 6 nets rerouted, frozen 0
031  top    sign-off    +0.048    0.000   -0.002  n/a       n/a    499,360     run 4: shift hold, penable to pslverr
031  top    sign-off    +0.048    0.000   +0.027  n/a       n/a    499,361     run 5: spare buffer, 11 nets rerouted
031  both   sign-off    +0.048    0.000   +0.027  n/a       0      499,361     working build, both ECO PASS, faults
032  lane   sign-off    +0.288    0.000   +0.001  n/a       0      378,446     ECO 2, SIGNOFF PASS, 29.77 mW
032  top    sign-off    +0.048    0.000   +0.027  n/a       0      499,361     ECO 2, SIGNOFF PASS, 142.90 mW
033  lane   clock       +0.291    0.000   +0.102  n/a       n/a    n/a         narrow, SRAM column middle, smp 2.30 ns
033  lane   placement   +0.311    0.000   -0.180  n/a       n/a    370,021     narrow, density 0.70, utilization 0.599
034  top    global rte  +0.323    0.000   +0.103  165       n/a    n/a         narrow, lane pins 3/4 tracks apart
034  top    global rte  +0.240    0.000   +0.092  14        0      n/a         narrow, lane pins 4/8 tracks, top 3
035  lane   sign-off    +0.301    0.000   +0.019  3         0      381,204     narrow, SIGNOFF PASS, 30.15 mW
035  top    sign-off    +0.109    0.000   -0.003  14        0      n/a         narrow, shift hold at cfg_data[25]
036  lane   sign-off    +0.301    0.000   +0.019  3         0      381,204     narrow, clone, SIGNOFF PASS, 30.14 mW
036  top    sign-off    +0.098    0.000   +0.005  14        0      490,088     narrow, clone, SIGNOFF PASS, 143.67 mW
037  lane   sign-off    +0.288    0.000   +0.001  n/a       0      378,446     3.1 bench, ECO 2, clone, SIGNOFF PASS
037  top    sign-off    +0.048    0.000   +0.027  n/a       0      499,361     3.1 bench, ECO 2, clone, SIGNOFF PASS
037  lane   sign-off    +0.301    0.000   +0.019  3         0      381,204     3.1 bench, narrow, clone, SIGNOFF PASS
037  top    sign-off    +0.098    0.000   +0.005  14        0      490,088     3.1 bench, narrow, clone, SIGNOFF PASS
038  lane   sign-off    +0.244    0.000   +0.023  n/a       0      n/a         mends, 4:1 rev B, trial, physical only
038  top    sign-off    n/a       n/a     -0.037  n/a       n/a    n/a         trial: scan_out setup -0.321, shift hold
038  lane   sign-off    n/a       n/a     -0.090  n/a       n/a    n/a         narrow trial: shift hold at scan_in[0]
038  top    sign-off    +0.305    0.000   +0.023  n/a       n/a    n/a         narrow trial, scan_out bound 0.9 ns
038  top    sign-off    n/a       n/a     -0.016  n/a       n/a    n/a         trial: apb_psel to prdata, margin 0.02
038  top    sign-off    +0.108    0.000   +0.019  n/a       n/a    n/a         trial: prdata delay cells
039  lane   sign-off    +0.059    0.000   +0.022  3         0      381,938     4.0, 4:1 rev B, clone, SIGNOFF PASS
039  top    sign-off    +0.108    0.000   +0.019  672       0      512,760     4.0, 4:1 rev B, clone, SIGNOFF PASS
039  lane   sign-off    +0.045    0.000   +0.016  9         0      383,481     4.0, narrow, clone, SIGNOFF PASS
039  top    sign-off    +0.305    0.000   +0.022  21        0      502,865     4.0, narrow, clone, SIGNOFF PASS
040  lane   placement   -0.112    -0.112  -0.123  n/a       n/a    372,331     narrow trial 1, repairs not kept, 0.601
040  lane   placement   -0.121    -0.123  -0.165  n/a       n/a    371,371     narrow trial 2, slack for area, 0.600
040  lane   placement   -0.084    -0.157  -0.172  n/a       n/a    368,955     narrow trial 4, ties shared, 0.598
040  lane   placement   -0.064    -0.064  -0.129  n/a       n/a    369,122     narrow 785f57b, 0.598
040  lane   sign-off    +0.063    0.000   +0.023  n/a       0      378,580     narrow dc1b1e3, FAIL power 30.587 mW
040  lane   placement   -0.145    -0.176  -0.181  n/a       n/a    372,288     narrow trial 6, no tie shared, 0.601
040  lane   placement   -0.020    -0.020  -0.090  n/a       n/a    369,143     narrow c03e2ec, 0.598, 30.38 mW
040  top    routed      +0.148    0.000   +0.079  22        n/a    n/a         narrow c03e2ec, before routed repair
042  lane   sign-off    +0.078    0.000   +0.006  1         0      383,343     copy and FIFO without reset, 4:1 lane
042  top    sign-off    +0.092    0.000   +0.021  410       n/a    514,567     4:1 top, partial sign-off
042  lane   sign-off    +0.048    0.000   +0.021  1         0      377,426     narrow lane
042  top    sign-off    +0.007    0.000   +0.055  47        n/a    504,721     narrow top, partial sign-off
043  lane   sign-off    +0.078    0.000   +0.006  1         0      383,343     4.2, 4:1 rev B, clone, SIGNOFF PASS
043  top    sign-off    +0.092    0.000   +0.021  410       0      514,567     4.2, 4:1 rev B, clone, SIGNOFF PASS
043  lane   sign-off    +0.048    0.000   +0.021  1         0      377,426     4.2, narrow, clone, SIGNOFF PASS
043  top    sign-off    +0.007    0.000   +0.055  47        0      504,721     4.2, narrow, clone, SIGNOFF PASS
===  =====  ==========  ========  ======  ======  ========  =====  ==========  ===================================
