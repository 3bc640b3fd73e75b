.. Written by scripts/pipeline_slack.py (make check-pipeline-slack) from the routed layouts of commit a64a758; do not edit.

Pipeline setup slack
====================

Worst setup slack of the registers that end each stage, in ns, in function mode.
Paths inside the tile are timed in the tile's own session against its port
budgets, and the top's session ends them at the tile's pins through its view.

- top: pca_top slow routed build/flow/top/final.def
- tile: pca_tile slow routed build/flow/tile/final.def

Angle path
----------

====  =============================  ======  ========  =======  =========  ========
edge  stage                          top ns  top ends  tile ns  tile ends  worst ns
====  =============================  ======  ========  =======  =========  ========
-1    bank pin register              1.101   144/144                       1.101
0     SRAM read                      4.216   160/160                       4.216
1     capture register, a_pq hold    1.141   448/448                       1.141
2     angle pipeline input           1.857   77/77                         1.857
3     angle stage 1                  1.277   55/55                         1.277
4     angle stage 2                  0.534   48/48                         0.534
5     angle stage 3                  0.773   67/70                         0.773
6     angle stage 4                  0.584   68/68                         0.584
7     angle stage 5                  0.700   66/66                         0.700
8     angle stage 6                  0.708   64/64                         0.708
9     angle stage 7                  0.763   51/51                         0.763
10    angle stage 8                  0.581   30/30                         0.581
11    angle stage 9                  0.718   28/28                         0.718
12    angle stage 10                 0.894   70/70                         0.894
13    angle stage 11                 0.663   68/68                         0.663
14    angle stage 12                 0.476   66/66                         0.476
15    angle stage 13                 0.710   64/64                         0.710
16    angle stage 14                 0.645   62/62                         0.645
17    angle stage 15                 0.658   59/59                         0.658
18    angle stage 16                 0.789   54/54                         0.789
19    angle stage 17                 0.716   37/38                         0.716
20    broadcast register and clones  2.462   152/152                       2.462
21    tile boundary register         4.705   152/152   1.462    38/38      1.462
====  =============================  ======  ========  =======  =========  ========

Rotation path
-------------

====  ====================  ======  ========  =======  =========  ========
edge  stage                 top ns  top ends  tile ns  tile ends  worst ns
====  ====================  ======  ========  =======  =========  ========
-1    bank pin register     1.101   144/144                       1.101
0     SRAM read             4.216   160/160                       4.216
1     capture register      1.141   424/424                       1.141
2     tile input register   1.065   216/216   1.382    54/54      1.065
3     multiplier stage 1                      1.178    302/302    1.178
4     multiplier stage 2                      0.986    166/166    0.986
5     tile output register                    1.078    49/49      1.078
6     write register        0.694   528/528   1.491    49/49      0.694
7     SRAM write            5.413   528/528                       5.413
====  ====================  ======  ========  =======  =========  ========
