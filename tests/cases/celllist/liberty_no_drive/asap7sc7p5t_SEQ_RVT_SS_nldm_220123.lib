/* Library whose flop has no drive suffix */
library (no_drive) {
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  cell (DFFHQN_ASAP7_75t_R) {
    area : 0.29;
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "!D";
    }
  }
}
