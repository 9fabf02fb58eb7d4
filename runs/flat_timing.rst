Flat timing of R9 and T18 (run F3, commit 985219d)
==================================================

.. Written by flow/scripts/flat_excerpt.py from the .groups files of a flat
   timing run; do not edit by hand.

Worst slack in ps of paths that cross each partition's pins, by pin
group. 'none' means that the partition has no such pins, or that no
endpoint's worst path crossed them.

func, slow corner, setup
------------------------

==========  ========  ========  =======  ========  ========
Group       u_slice0  u_slice1  u_drain  u_slice2  u_slice3
==========  ========  ========  =======  ========  ========
departure   none      none      168.1    none      none
drained     none      none      324.0    none      none
snapshot    642.7     519.6     181.7    610.4     641.9
status      577.2     493.8     723.9    411.5     669.8
table       202.8     218.3     685.4    205.6     225.3
reset       152.0     148.8     251.5    161.6     146.1
scan        162.5     148.5     148.5    143.8     143.8
descriptor  69.8      76.1      none     86.4      75.8
enqueue     153.6     160.4     none     171.6     160.6
==========  ========  ========  =======  ========  ========

func, slow corner, hold
-----------------------

==========  ========  ========  =======  ========  ========
Group       u_slice0  u_slice1  u_drain  u_slice2  u_slice3
==========  ========  ========  =======  ========  ========
departure   none      none      94.8     none      none
drained     160.8     165.0     93.3     139.7     150.2
snapshot    80.8      99.8      163.5    196.2     101.4
status      132.9     127.5     145.7    169.1     119.3
table       132.8     139.5     185.3    156.9     145.1
reset       198.5     196.6     216.0    167.2     204.2
scan        644.9     644.9     648.5    648.5     601.3
descriptor  86.5      79.6      none     68.2      81.7
enqueue     94.1      86.6      none     74.3      88.0
==========  ========  ========  =======  ========  ========

func, fast corner, setup
------------------------

==========  ========  ========  =======  ========  ========
Group       u_slice0  u_slice1  u_drain  u_slice2  u_slice3
==========  ========  ========  =======  ========  ========
departure   none      none      331.8    none      none
drained     none      none      684.1    none      none
snapshot    837.2     776.2     600.3    839.7     846.6
status      805.5     764.3     879.6    731.1     860.9
table       649.0     662.9     871.4    666.6     664.2
reset       621.7     624.5     662.9    602.9     608.0
scan        341.6     328.8     328.8    343.9     319.2
descriptor  315.4     315.6     none     311.7     315.9
enqueue     385.2     385.7     none     382.3     386.3
==========  ========  ========  =======  ========  ========

func, fast corner, hold
-----------------------

==========  ========  ========  =======  ========  ========
Group       u_slice0  u_slice1  u_drain  u_slice2  u_slice3
==========  ========  ========  =======  ========  ========
departure   none      none      36.0     none      none
drained     66.7      48.5      43.2     56.3      50.9
snapshot    42.7      52.1      61.5     74.1      43.4
status      68.9      69.8      65.7     62.6      45.9
table       53.8      46.2      72.1     57.6      58.8
reset       74.7      67.7      99.6     79.1      86.2
scan        576.6     576.6     579.5    575.5     550.6
descriptor  25.6      25.5      none     30.5      26.5
enqueue     31.2      30.8      none     35.3      31.5
==========  ========  ========  =======  ========  ========

shift, slow corner, setup
-------------------------

==========  ========  ========  =======  ========  ========
Group       u_slice0  u_slice1  u_drain  u_slice2  u_slice3
==========  ========  ========  =======  ========  ========
departure   none      none      6630.9   none      none
drained     none      none      9257.3   none      none
snapshot    9576.0    9452.9    9115.0   9543.7    9575.3
status      9510.5    9427.1    9657.2   9344.8    9603.1
table       9136.1    9151.6    9618.7   9138.9    9158.7
reset       9085.4    9082.2    9184.8   9094.9    9079.4
scan        4629.3    4615.3    4615.3   4610.6    4610.6
descriptor  6432.6    6439.0    none     6449.3    6438.6
enqueue     6516.4    6523.2    none     6534.4    6523.4
==========  ========  ========  =======  ========  ========

shift, slow corner, hold
------------------------

==========  ========  ========  =======  ========  ========
Group       u_slice0  u_slice1  u_drain  u_slice2  u_slice3
==========  ========  ========  =======  ========  ========
departure   none      none      94.1     none      none
drained     160.8     165.0     93.3     139.7     150.2
snapshot    80.8      99.8      163.5    196.2     101.4
status      132.9     127.5     145.7    169.1     119.3
table       132.8     139.5     185.3    156.9     145.1
reset       198.5     196.6     216.0    167.2     204.2
scan        5111.6    5111.6    5115.1   5115.1    5068.0
descriptor  85.9      79.0      none     67.6      81.1
enqueue     93.4      86.0      none     73.7      87.4
==========  ========  ========  =======  ========  ========

shift, fast corner, setup
-------------------------

==========  ========  ========  =======  ========  ========
Group       u_slice0  u_slice1  u_drain  u_slice2  u_slice3
==========  ========  ========  =======  ========  ========
departure   none      none      6795.2   none      none
drained     none      none      9617.4   none      none
snapshot    9770.5    9709.6    9533.6   9773.1    9779.9
status      9738.8    9697.6    9812.9   9664.4    9794.2
table       9582.3    9596.3    9804.7   9599.9    9597.6
reset       9555.0    9557.9    9596.2   9536.2    9541.4
scan        4808.4    4795.6    4795.6   4810.6    4785.9
descriptor  6678.8    6679.0    none     6675.1    6679.3
enqueue     6748.6    6749.1    none     6745.7    6749.7
==========  ========  ========  =======  ========  ========

shift, fast corner, hold
------------------------

==========  ========  ========  =======  ========  ========
Group       u_slice0  u_slice1  u_drain  u_slice2  u_slice3
==========  ========  ========  =======  ========  ========
departure   none      none      35.9     none      none
drained     66.7      48.5      43.2     56.3      50.9
snapshot    42.7      52.1      61.5     74.1      43.4
status      68.9      69.8      65.7     62.6      45.9
table       53.8      46.2      72.1     57.6      58.8
reset       74.7      67.7      99.6     79.1      86.2
scan        5043.3    5043.3    5046.2   5042.1    5017.2
descriptor  25.6      25.5      none     30.5      26.5
enqueue     31.1      30.7      none     35.2      31.4
==========  ========  ========  =======  ========  ========
