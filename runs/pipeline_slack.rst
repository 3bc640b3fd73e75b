.. Written by scripts/pipeline_slack.py (make check-pipeline-slack) from the routed layouts of commit f5a5308 with the copy naming of the next commit; do not edit.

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
-1    bank pin register              1.291   144/144                       1.291
0     SRAM read                      4.392   160/160                       4.392
1     capture register, a_pq hold    1.182   448/448                       1.182
2     angle pipeline input           2.185   77/77                         2.185
3     angle stage 1                  1.009   55/55                         1.009
4     angle stage 2                  0.657   48/48                         0.657
5     angle stage 3                  0.428   67/70                         0.428
6     angle stage 4                  0.506   68/68                         0.506
7     angle stage 5                  0.491   66/66                         0.491
8     angle stage 6                  0.582   64/64                         0.582
9     angle stage 7                  0.789   51/51                         0.789
10    angle stage 8                  0.449   30/30                         0.449
11    angle stage 9                  0.885   28/28                         0.885
12    angle stage 10                 0.678   70/70                         0.678
13    angle stage 11                 0.718   68/68                         0.718
14    angle stage 12                 0.718   66/66                         0.718
15    angle stage 13                 0.848   64/64                         0.848
16    angle stage 14                 0.495   62/62                         0.495
17    angle stage 15                 0.447   59/59                         0.447
18    angle stage 16                 0.508   54/54                         0.508
19    angle stage 17                 0.460   37/38                         0.460
20    broadcast register and clones  2.214   152/152                       2.214
21    tile boundary register         5.175   152/152   1.462    38/38      1.462
====  =============================  ======  ========  =======  =========  ========

Rotation path
-------------

====  ====================  ======  ========  =======  =========  ========
edge  stage                 top ns  top ends  tile ns  tile ends  worst ns
====  ====================  ======  ========  =======  =========  ========
-1    bank pin register     1.291   144/144                       1.291
0     SRAM read             4.392   160/160                       4.392
1     capture register      1.182   424/424                       1.182
2     tile input register   1.246   216/216   1.382    54/54      1.246
3     multiplier stage 1                      1.178    302/302    1.178
4     multiplier stage 2                      0.986    166/166    0.986
5     tile output register                    1.078    49/49      1.078
6     write register        0.831   528/528   1.491    49/49      0.831
7     SRAM write            5.368   528/528                       5.368
====  ====================  ======  ========  =======  =========  ========
