.. Written by scripts/pipeline_slack.py (make check-pipeline-slack) from the routed layouts of commit b392987, the release build; do not edit.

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
-1    bank pin register              1.045   144/144                       1.045
0     SRAM read                      4.341   160/160                       4.341
1     capture register, a_pq hold    1.056   448/448                       1.056
2     angle pipeline input           2.309   77/77                         2.309
3     angle stage 1                  0.858   55/55                         0.858
4     angle stage 2                  0.619   48/48                         0.619
5     angle stage 3                  0.922   67/67                         0.922
6     angle stage 4                  0.888   67/67                         0.888
7     angle stage 5                  0.852   65/65                         0.852
8     angle stage 6                  0.767   63/63                         0.767
9     angle stage 7                  0.878   50/50                         0.878
10    angle stage 8                  0.581   29/29                         0.581
11    angle stage 9                  0.935   28/28                         0.935
12    angle stage 10                 0.949   70/70                         0.949
13    angle stage 11                 0.775   68/68                         0.775
14    angle stage 12                 0.817   66/66                         0.817
15    angle stage 13                 0.805   64/64                         0.805
16    angle stage 14                 0.778   62/62                         0.778
17    angle stage 15                 0.757   59/59                         0.757
18    angle stage 16                 0.774   54/54                         0.774
19    angle stage 17                 0.714   37/37                         0.714
20    broadcast register and clones  3.395   153/153                       3.395
21    tile boundary register         5.266   148/152   1.462    38/38      1.462
====  =============================  ======  ========  =======  =========  ========

- tile boundary register (top), untimed: ``u_tile0/rot_cs_sin[15]``, ``u_tile1/rot_cs_sin[15]``, ``u_tile2/rot_cs_sin[15]``, ``u_tile3/rot_cs_sin[15]``. The sine never reaches 1.0 (0x8000), so the top drives bit 15 of every tile's rot_cs_sin low. The tile's own register behind that pin is timed in the tile's session.

Rotation path
-------------

====  ====================  ======  ========  =======  =========  ========
edge  stage                 top ns  top ends  tile ns  tile ends  worst ns
====  ====================  ======  ========  =======  =========  ========
-1    bank pin register     1.045   144/144                       1.045
0     SRAM read             4.341   160/160                       4.341
1     capture register      1.056   424/424                       1.056
2     tile input register   0.991   216/216   1.382    54/54      0.991
3     multiplier stage 1                      1.178    302/302    1.178
4     multiplier stage 2                      0.986    166/166    0.986
5     tile output register                    1.078    49/49      1.078
6     write register        0.737   528/528   1.491    49/49      0.737
7     SRAM write            5.396   528/528                       5.396
====  ====================  ======  ========  =======  =========  ========

Long paths at the top
---------------------

The worst path and the longest path into the tiles' operand pins and out of
their result pins, at the top at the slow corner. The length is the Manhattan
distance from the launching register's output (or the tile's output pin) to the
end pin, and the delay is the wire and logic between them, in ns.

====  =================  =======  ===========================================  ========================================  =====  =====  ========
edge  ports              path     start                                        end                                       um     ns     slack ns
====  =================  =======  ===========================================  ========================================  =====  =====  ========
2     rot_x, rot_y       worst    u_matrix.u_banks.g_port[1].capture_q[18]/Q   u_tile3/rot_y[18]                         4,300  4.254  0.991
2     rot_x, rot_y       longest  u_matrix.u_banks.g_port[14].capture_q[21]/Q  u_tile0/rot_x[21]                         5,279  3.876  1.658
6     out_data to write  worst    u_tile3/out_data[34]                         u_matrix.u_banks.g_port[5].wdata_q[10]/D  4,001  4.831  1.565
6     out_data to write  longest  u_tile3/out_data[10]                         u_matrix.u_banks.g_port[2].wdata_q[10]/D  5,422  4.196  2.171
-     acc_row            worst    u_accum.acc_row[13]/Q                        u_tile0/acc_row[13]                       2,262  2.293  2.944
-     acc_row            longest  u_accum.acc_row[8]/Q                         u_tile0/acc_row[8]                        2,264  0.870  4.328
====  =================  =======  ===========================================  ========================================  =====  =====  ========
