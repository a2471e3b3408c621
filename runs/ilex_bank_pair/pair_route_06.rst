====================================================
pair_route_06: lockup latches only into later leaves
====================================================

A chain that moves to a leaf that the clock reaches earlier needs neither
a latch nor a hold buffer, since the capturing flip-flop is clocked first.
This run put a lockup latch only where the next leaf's late arrival is
more than 5 ps after the launching leaf's, on the placement of
pair_route_03.

::

  FLW-0923  43 lockup latches between clock leaves in 12 chains
  FINAL slow  setup +35.7 ps  tns 0.0 ps  hold +16.7 ps
  FINAL fast  setup +126.7 ps  tns 0.0 ps  hold +9.0 ps
  CLOCK slow    clk      all  5462  252.3 to 288.9 ps, mean 266.1  ports 1014  furthest 22.3 ps (limit 30) PASS

The table gives the hold buffers by class against the partition of
pair_route_02.

=====================  ==============  ==============  ==============
Class                  pair_route_02   pair_route_04   pair_route_06
=====================  ==============  ==============  ==============
Input ports            1,438           182             170
Scan shift paths       1,512           1,300           204
Memory pins            150             84              108
Register to register   956             913             906
Output ports           0               97              100
All                    4,056           2,576           1,488
Hold buffer area       344.8 um2       211.2 um2       129.2 um2
Hold buffer leakage    10.06 uW        6.00 uW         3.81 uW
Cells                  23,033          21,645          20,584
Cell area              3,751 um2       3,599 um2       3,531 um2
=====================  ==============  ==============  ==============

Leakage is that of the SS views. The 43 latches are counted in the cells.
This is the configuration of the closure run.
