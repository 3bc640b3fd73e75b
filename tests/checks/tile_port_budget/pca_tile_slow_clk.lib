/* Release 1.0 tile view build/flow/tile/final/pca_tile_slow.lib (b392987), cut down to
   the template of the clk pin's clock tree tables, every pin's direction and those two
   tables, for the selftest of scripts/tile_port_budget.py */
library (pca_tile) {
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    index_1("0,0.0186,0.039155,0.0966,0.174,0.3294,0.6408,1.263,2.505951");
  }
  cell ("pca_tile") {
    pin("clk") {
      direction : input;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
 values("0.79992,0.81076,0.82273,0.85604,0.89153,0.94832,1.02858,1.13944,1.29569");
        }
        cell_fall(template_2) {
 values("0.78169,0.79176,0.80288,0.83389,0.87056,0.9281,1.00904,1.11533,1.26141");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
 values("0.93172,0.94257,0.95456,0.9879,1.02346,1.08042,1.16114,1.27307,1.43125");
        }
        cell_fall(template_2) {
 values("0.88343,0.89349,0.90462,0.93563,0.9723,1.02984,1.11077,1.21705,1.36313");
        }
      }
    }
    pin("out_valid") { direction : output; }
    pin("rot_cs_neg") { direction : input; }
    pin("rot_cs_valid") { direction : input; }
    pin("rot_dir") { direction : input; }
    pin("rot_valid") { direction : input; }
    pin("rst_n") { direction : input; }
    pin("scan_en") { direction : input; }
    pin("test_mode") { direction : input; }
    pin("acc_col[63]") { direction : input; }
    pin("acc_col[62]") { direction : input; }
    pin("acc_col[61]") { direction : input; }
    pin("acc_col[60]") { direction : input; }
    pin("acc_col[59]") { direction : input; }
    pin("acc_col[58]") { direction : input; }
    pin("acc_col[57]") { direction : input; }
    pin("acc_col[56]") { direction : input; }
    pin("acc_col[55]") { direction : input; }
    pin("acc_col[54]") { direction : input; }
    pin("acc_col[53]") { direction : input; }
    pin("acc_col[52]") { direction : input; }
    pin("acc_col[51]") { direction : input; }
    pin("acc_col[50]") { direction : input; }
    pin("acc_col[49]") { direction : input; }
    pin("acc_col[48]") { direction : input; }
    pin("acc_col[47]") { direction : input; }
    pin("acc_col[46]") { direction : input; }
    pin("acc_col[45]") { direction : input; }
    pin("acc_col[44]") { direction : input; }
    pin("acc_col[43]") { direction : input; }
    pin("acc_col[42]") { direction : input; }
    pin("acc_col[41]") { direction : input; }
    pin("acc_col[40]") { direction : input; }
    pin("acc_col[39]") { direction : input; }
    pin("acc_col[38]") { direction : input; }
    pin("acc_col[37]") { direction : input; }
    pin("acc_col[36]") { direction : input; }
    pin("acc_col[35]") { direction : input; }
    pin("acc_col[34]") { direction : input; }
    pin("acc_col[33]") { direction : input; }
    pin("acc_col[32]") { direction : input; }
    pin("acc_col[31]") { direction : input; }
    pin("acc_col[30]") { direction : input; }
    pin("acc_col[29]") { direction : input; }
    pin("acc_col[28]") { direction : input; }
    pin("acc_col[27]") { direction : input; }
    pin("acc_col[26]") { direction : input; }
    pin("acc_col[25]") { direction : input; }
    pin("acc_col[24]") { direction : input; }
    pin("acc_col[23]") { direction : input; }
    pin("acc_col[22]") { direction : input; }
    pin("acc_col[21]") { direction : input; }
    pin("acc_col[20]") { direction : input; }
    pin("acc_col[19]") { direction : input; }
    pin("acc_col[18]") { direction : input; }
    pin("acc_col[17]") { direction : input; }
    pin("acc_col[16]") { direction : input; }
    pin("acc_col[15]") { direction : input; }
    pin("acc_col[14]") { direction : input; }
    pin("acc_col[13]") { direction : input; }
    pin("acc_col[12]") { direction : input; }
    pin("acc_col[11]") { direction : input; }
    pin("acc_col[10]") { direction : input; }
    pin("acc_col[9]") { direction : input; }
    pin("acc_col[8]") { direction : input; }
    pin("acc_col[7]") { direction : input; }
    pin("acc_col[6]") { direction : input; }
    pin("acc_col[5]") { direction : input; }
    pin("acc_col[4]") { direction : input; }
    pin("acc_col[3]") { direction : input; }
    pin("acc_col[2]") { direction : input; }
    pin("acc_col[1]") { direction : input; }
    pin("acc_col[0]") { direction : input; }
    pin("acc_ctrl[5]") { direction : input; }
    pin("acc_ctrl[4]") { direction : input; }
    pin("acc_ctrl[3]") { direction : input; }
    pin("acc_ctrl[2]") { direction : input; }
    pin("acc_ctrl[1]") { direction : input; }
    pin("acc_ctrl[0]") { direction : input; }
    pin("acc_row[15]") { direction : input; }
    pin("acc_row[14]") { direction : input; }
    pin("acc_row[13]") { direction : input; }
    pin("acc_row[12]") { direction : input; }
    pin("acc_row[11]") { direction : input; }
    pin("acc_row[10]") { direction : input; }
    pin("acc_row[9]") { direction : input; }
    pin("acc_row[8]") { direction : input; }
    pin("acc_row[7]") { direction : input; }
    pin("acc_row[6]") { direction : input; }
    pin("acc_row[5]") { direction : input; }
    pin("acc_row[4]") { direction : input; }
    pin("acc_row[3]") { direction : input; }
    pin("acc_row[2]") { direction : input; }
    pin("acc_row[1]") { direction : input; }
    pin("acc_row[0]") { direction : input; }
    pin("out_data[47]") { direction : output; }
    pin("out_data[46]") { direction : output; }
    pin("out_data[45]") { direction : output; }
    pin("out_data[44]") { direction : output; }
    pin("out_data[43]") { direction : output; }
    pin("out_data[42]") { direction : output; }
    pin("out_data[41]") { direction : output; }
    pin("out_data[40]") { direction : output; }
    pin("out_data[39]") { direction : output; }
    pin("out_data[38]") { direction : output; }
    pin("out_data[37]") { direction : output; }
    pin("out_data[36]") { direction : output; }
    pin("out_data[35]") { direction : output; }
    pin("out_data[34]") { direction : output; }
    pin("out_data[33]") { direction : output; }
    pin("out_data[32]") { direction : output; }
    pin("out_data[31]") { direction : output; }
    pin("out_data[30]") { direction : output; }
    pin("out_data[29]") { direction : output; }
    pin("out_data[28]") { direction : output; }
    pin("out_data[27]") { direction : output; }
    pin("out_data[26]") { direction : output; }
    pin("out_data[25]") { direction : output; }
    pin("out_data[24]") { direction : output; }
    pin("out_data[23]") { direction : output; }
    pin("out_data[22]") { direction : output; }
    pin("out_data[21]") { direction : output; }
    pin("out_data[20]") { direction : output; }
    pin("out_data[19]") { direction : output; }
    pin("out_data[18]") { direction : output; }
    pin("out_data[17]") { direction : output; }
    pin("out_data[16]") { direction : output; }
    pin("out_data[15]") { direction : output; }
    pin("out_data[14]") { direction : output; }
    pin("out_data[13]") { direction : output; }
    pin("out_data[12]") { direction : output; }
    pin("out_data[11]") { direction : output; }
    pin("out_data[10]") { direction : output; }
    pin("out_data[9]") { direction : output; }
    pin("out_data[8]") { direction : output; }
    pin("out_data[7]") { direction : output; }
    pin("out_data[6]") { direction : output; }
    pin("out_data[5]") { direction : output; }
    pin("out_data[4]") { direction : output; }
    pin("out_data[3]") { direction : output; }
    pin("out_data[2]") { direction : output; }
    pin("out_data[1]") { direction : output; }
    pin("out_data[0]") { direction : output; }
    pin("rot_cs_cos[15]") { direction : input; }
    pin("rot_cs_cos[14]") { direction : input; }
    pin("rot_cs_cos[13]") { direction : input; }
    pin("rot_cs_cos[12]") { direction : input; }
    pin("rot_cs_cos[11]") { direction : input; }
    pin("rot_cs_cos[10]") { direction : input; }
    pin("rot_cs_cos[9]") { direction : input; }
    pin("rot_cs_cos[8]") { direction : input; }
    pin("rot_cs_cos[7]") { direction : input; }
    pin("rot_cs_cos[6]") { direction : input; }
    pin("rot_cs_cos[5]") { direction : input; }
    pin("rot_cs_cos[4]") { direction : input; }
    pin("rot_cs_cos[3]") { direction : input; }
    pin("rot_cs_cos[2]") { direction : input; }
    pin("rot_cs_cos[1]") { direction : input; }
    pin("rot_cs_cos[0]") { direction : input; }
    pin("rot_cs_pair[3]") { direction : input; }
    pin("rot_cs_pair[2]") { direction : input; }
    pin("rot_cs_pair[1]") { direction : input; }
    pin("rot_cs_pair[0]") { direction : input; }
    pin("rot_cs_sin[15]") { direction : input; }
    pin("rot_cs_sin[14]") { direction : input; }
    pin("rot_cs_sin[13]") { direction : input; }
    pin("rot_cs_sin[12]") { direction : input; }
    pin("rot_cs_sin[11]") { direction : input; }
    pin("rot_cs_sin[10]") { direction : input; }
    pin("rot_cs_sin[9]") { direction : input; }
    pin("rot_cs_sin[8]") { direction : input; }
    pin("rot_cs_sin[7]") { direction : input; }
    pin("rot_cs_sin[6]") { direction : input; }
    pin("rot_cs_sin[5]") { direction : input; }
    pin("rot_cs_sin[4]") { direction : input; }
    pin("rot_cs_sin[3]") { direction : input; }
    pin("rot_cs_sin[2]") { direction : input; }
    pin("rot_cs_sin[1]") { direction : input; }
    pin("rot_cs_sin[0]") { direction : input; }
    pin("rot_pair[3]") { direction : input; }
    pin("rot_pair[2]") { direction : input; }
    pin("rot_pair[1]") { direction : input; }
    pin("rot_pair[0]") { direction : input; }
    pin("rot_x[23]") { direction : input; }
    pin("rot_x[22]") { direction : input; }
    pin("rot_x[21]") { direction : input; }
    pin("rot_x[20]") { direction : input; }
    pin("rot_x[19]") { direction : input; }
    pin("rot_x[18]") { direction : input; }
    pin("rot_x[17]") { direction : input; }
    pin("rot_x[16]") { direction : input; }
    pin("rot_x[15]") { direction : input; }
    pin("rot_x[14]") { direction : input; }
    pin("rot_x[13]") { direction : input; }
    pin("rot_x[12]") { direction : input; }
    pin("rot_x[11]") { direction : input; }
    pin("rot_x[10]") { direction : input; }
    pin("rot_x[9]") { direction : input; }
    pin("rot_x[8]") { direction : input; }
    pin("rot_x[7]") { direction : input; }
    pin("rot_x[6]") { direction : input; }
    pin("rot_x[5]") { direction : input; }
    pin("rot_x[4]") { direction : input; }
    pin("rot_x[3]") { direction : input; }
    pin("rot_x[2]") { direction : input; }
    pin("rot_x[1]") { direction : input; }
    pin("rot_x[0]") { direction : input; }
    pin("rot_y[23]") { direction : input; }
    pin("rot_y[22]") { direction : input; }
    pin("rot_y[21]") { direction : input; }
    pin("rot_y[20]") { direction : input; }
    pin("rot_y[19]") { direction : input; }
    pin("rot_y[18]") { direction : input; }
    pin("rot_y[17]") { direction : input; }
    pin("rot_y[16]") { direction : input; }
    pin("rot_y[15]") { direction : input; }
    pin("rot_y[14]") { direction : input; }
    pin("rot_y[13]") { direction : input; }
    pin("rot_y[12]") { direction : input; }
    pin("rot_y[11]") { direction : input; }
    pin("rot_y[10]") { direction : input; }
    pin("rot_y[9]") { direction : input; }
    pin("rot_y[8]") { direction : input; }
    pin("rot_y[7]") { direction : input; }
    pin("rot_y[6]") { direction : input; }
    pin("rot_y[5]") { direction : input; }
    pin("rot_y[4]") { direction : input; }
    pin("rot_y[3]") { direction : input; }
    pin("rot_y[2]") { direction : input; }
    pin("rot_y[1]") { direction : input; }
    pin("rot_y[0]") { direction : input; }
    pin("scan_in[1]") { direction : input; }
    pin("scan_in[0]") { direction : input; }
    pin("scan_out[1]") { direction : output; }
    pin("scan_out[0]") { direction : output; }
  }
}
