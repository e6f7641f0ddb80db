/* Library cut off inside a cell group */
library (open_group) {
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  cell (DFFHQNx2_ASAP7_75t_R) {
    area : 0.29;
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "!D";
    }
