// Pass checks

module lamoni_check
  import lamoni_pkg::*;
(
  input  chain_entry_t     entry,
  input  logic             marked,
  input  logic [6:0]       parity_errors,
  input  logic [7:0]       stack_len,
  input  logic [15:0]      inner,
  input  logic [3:0]       passes,
  input  logic [7:0]       stack_budget,
  input  logic [3:0][15:0] mtu,
  input  logic [3:0]       pass_limit,
  output logic             drop,
  output logic             frag,
  output logic [2:0]       cause,
  output logic [7:0]       new_stack_len,
  output logic [7:0]       pushed_stack_len,
  output logic [6:0]       push_len
);

  logic        parity_fail;
  logic        bad_entry;
  logic [7:0]  stack_limit;
  logic [8:0]  stack_sum;
  logic        stack_fail;
  logic [15:0] profile;
  logic [16:0] total;
  logic        mtu_fail;
  logic        pass_fail;

  // Check the entry's byte parity
  assign parity_fail = |parity_errors;

  // Check the entry against the layer
  assign bad_entry = (entry.layer_len > 7'(LAYER_BYTES))
                   | (entry.ip_en & ({1'b0, entry.ip_off} + 7'd20 > entry.layer_len))
                   | (entry.udp_en & ({1'b0, entry.udp_off} + 7'd8 > entry.layer_len));

  // Check the stack budget
  assign stack_limit = (stack_budget > 8'd128) ? 8'd128 : stack_budget;
  assign stack_sum = {1'b0, stack_len} + {2'b00, entry.layer_len};
  assign stack_fail = stack_sum > {1'b0, stack_limit};

  // Check the MTU profile
  assign profile = mtu[entry.mtu_profile];
  assign total = {1'b0, inner} + {10'd0, entry.layer_len};
  assign mtu_fail = total > {3'd0, profile[13:0]};

  // Check the pass limit
  assign pass_fail = entry.next_valid & (passes >= pass_limit);

  // Take the first failing check
  // A pass already marked in ADMIT keeps its own cause.
  always_comb begin
    drop = 1'b0;
    frag = 1'b0;
    cause = 3'd0;
    if (!marked) begin
      if (parity_fail) begin
        drop = 1'b1;
        cause = CAUSE_PARITY;
      end else if (bad_entry) begin
        drop = 1'b1;
        cause = CAUSE_BAD_ENTRY;
      end else if (stack_fail) begin
        drop = 1'b1;
        cause = CAUSE_STACK_BUDGET;
      end else if (mtu_fail && profile[15]) begin
        drop = 1'b1;
        cause = CAUSE_MTU;
      end else if (mtu_fail) begin
        frag = 1'b1;
      end else if (pass_fail) begin
        drop = 1'b1;
        cause = CAUSE_PASS_LIMIT;
      end
    end
  end

  // Push the layer only for a clean pass
  // The pushed length is formed ahead of the checks, which then only pick it.
  assign pushed_stack_len = stack_sum[7:0];
  assign push_len = (marked | drop | frag) ? 7'd0 : entry.layer_len;
  assign new_stack_len = (marked | drop | frag) ? stack_len : pushed_stack_len;

endmodule
