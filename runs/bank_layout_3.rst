Bank layout 3: leaf slew trial
==============================

The tree builder aims its leaves at the libraries' own slew, 37.5 ps, and
had built 551 leaf buffers under six levels. The sign-off allows 60 ps of
clock slew at the typical corner, so this run let the leaves reach 50 ps
at the slow corner (-max_slew 50), to see whether fewer leaves would take
a level out of the tree.

They did not. The leaves fell to 436, but the depth stayed at six and the
insertion was unchanged (mean 206.1 ps, 196.8 to 224.2 ps), while setup
lost 11 ps to the slower edges.

=====================  ============  ==============
figure                 run 2         run 3, 50 ps
=====================  ============  ==============
setup WNS (slow)       +35.3 ps      +24.0 ps
hold WNS (fast)        +9.9 ps       +9.8 ps
insertion mean (slow)  206.1 ps      206.1 ps
clock buffers          665           540
=====================  ============  ==============

The setting was dropped. Only the clock tree stage was run.
