library (block_ss) {
  time_unit : "1ps";
  cell (block) {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
 values("100,110");
        }
        cell_fall(template_2) {
 values("100,110");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
 values("200,210");
        }
        cell_fall(template_2) {
 values("200,210");
        }
      }
    }
    pin("d") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("50,60");
        }
        fall_constraint(template_1) {
 values("50,60");
        }
      }
    }
    pin("q") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_21) {
 values("300,320",\
 "340,360");
        }
        rise_transition(template_22) {
 values("10,20");
        }
        cell_fall(template_23) {
 values("300,320",\
 "340,360");
        }
        fall_transition(template_22) {
 values("10,20");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_21) {
 values("400,420",\
 "440,460");
        }
        rise_transition(template_22) {
 values("10,20");
        }
        cell_fall(template_23) {
 values("400,420",\
 "440,460");
        }
        fall_transition(template_22) {
 values("10,20");
        }
      }
    }
  }
}
