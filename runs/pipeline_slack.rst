.. Written by scripts/pipeline_slack.py (make check-pipeline-slack, run by make checks-eco) from the routed layouts of commit 07da7de, the release 1.2 build, whose top is the ECO's; do not edit.

Pipeline setup slack
====================

Worst setup slack of the registers that end each stage, in ns, in function mode.
Paths inside the tile are timed in the tile's own session against its port
budgets, and the top's session ends them at the tile's pins through its view.

- top: pca_top slow routed build/flow/top_eco/final.def
- tile: pca_tile slow routed build/flow/tile/final.def

Angle path
----------

====  =============================  ======  ========  =======  =========  ========
edge  stage                          top ns  top ends  tile ns  tile ends  worst ns
====  =============================  ======  ========  =======  =========  ========
-1    bank pin register              1.278   144/144                       1.278
0     SRAM read                      4.659   160/160                       4.659
1     capture register, a_pq hold    1.073   448/448                       1.073
2     angle pipeline input           1.184   77/77                         1.184
3     angle stage 1                  1.037   55/55                         1.037
4     angle stage 2                  0.545   48/48                         0.545
5     angle stage 3                  0.526   67/67                         0.526
6     angle stage 4                  0.693   67/67                         0.693
7     angle stage 5                  0.717   65/65                         0.717
8     angle stage 6                  0.799   63/63                         0.799
9     angle stage 7                  0.757   50/50                         0.757
10    angle stage 8                  0.421   29/29                         0.421
11    angle stage 9                  0.658   28/28                         0.658
12    angle stage 10                 0.749   70/70                         0.749
13    angle stage 11                 0.702   68/68                         0.702
14    angle stage 12                 0.738   66/66                         0.738
15    angle stage 13                 0.709   64/64                         0.709
16    angle stage 14                 0.578   62/62                         0.578
17    angle stage 15                 0.436   59/59                         0.436
18    angle stage 16                 0.190   54/54                         0.190
19    angle stage 17                 0.486   37/37                         0.486
20    broadcast register and clones  3.450   153/153                       3.450
21    tile boundary register         4.997   148/152   1.388    38/38      1.388
====  =============================  ======  ========  =======  =========  ========

- tile boundary register (top), untimed: ``u_tile0/rot_cs_sin[15]``, ``u_tile1/rot_cs_sin[15]``, ``u_tile2/rot_cs_sin[15]``, ``u_tile3/rot_cs_sin[15]``. The sine never reaches 1.0 (0x8000), so the top drives bit 15 of every tile's rot_cs_sin low. The tile's own register behind that pin is timed in the tile's session.

Rotation path
-------------

====  ====================  ======  ========  =======  =========  ========
edge  stage                 top ns  top ends  tile ns  tile ends  worst ns
====  ====================  ======  ========  =======  =========  ========
-1    bank pin register     1.278   144/144                       1.278
0     SRAM read             4.659   160/160                       4.659
1     capture register      1.073   424/424                       1.073
2     tile input register   0.852   216/216   0.192    54/54      0.192
3     multiplier stage 1                      0.810    302/302    0.810
4     multiplier stage 2                      0.429    166/166    0.429
5     tile output register                    0.348    49/49      0.348
6     write register        0.896   528/528   0.290    49/49      0.290
7     SRAM write            5.315   528/528                       5.315
====  ====================  ======  ========  =======  =========  ========

Long paths at the top
---------------------

The worst path and the longest path into the tiles' operand pins and out of
their result pins, at the top at the slow corner. The length is the Manhattan
distance from the launching register's output (or the tile's output pin) to the
end pin, and the delay is the wire and logic between them, in ns.

====  =========================  =======  ===========================================  =========================================  =====  =====  ========
edge  ports                      path     start                                        end                                        um     ns     slack ns
====  =========================  =======  ===========================================  =========================================  =====  =====  ========
2     rot_x, rot_y               worst    u_matrix.u_jacobi.x_bank_q[7]/Q              u_tile2/rot_x[1]                           868    4.521  0.852
2     rot_x, rot_y               longest  u_matrix.u_banks.g_port[3].capture_q[12]/Q   u_tile3/rot_y[12]                          5,194  3.754  1.811
2     rot_x, rot_y from capture  worst    u_matrix.u_banks.g_port[10].capture_q[18]/Q  u_tile2/rot_x[18]                          328    3.780  1.297
6     out_data to write          worst    u_tile1/out_data[46]                         u_matrix.u_banks.g_port[1].wdata_q[22]/D   901    4.034  1.686
6     out_data to write          longest  u_tile0/out_data[47]                         u_matrix.u_banks.g_port[13].wdata_q[24]/D  5,238  3.945  2.257
-     acc_row                    worst    u_accum.acc_row[56]/Q                        u_tile3/acc_row[8]                         2,462  1.779  3.514
-     acc_row                    longest  u_accum.acc_row[55]/Q                        u_tile3/acc_row[7]                         2,493  0.678  4.217
====  =========================  =======  ===========================================  =========================================  =====  =====  ========
