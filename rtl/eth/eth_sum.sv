// Internet checksum accumulator with a four-cycle pipeline.
module eth_sum (
  input  logic        clk,
  input  logic        clear,               // restart the sum with this cycle's value
  input  logic        enable,
  input  logic [15:0] value,
  output logic [15:0] sum                  // ones' complement sum, four cycles behind
);

  logic        clear_in, enable_in;
  logic [15:0] value_in;

  always_ff @(posedge clk) begin
    clear_in  <= clear;
    enable_in <= enable;
    value_in  <= value;
  end

  // END-AROUND CARRY
  // The carry out of each addition is added back with the next value, so
  // the register pair holds the sum less a pending carry.
  logic [15:0] partial;
  logic        carry;
  logic [15:0] base;
  logic        base_carry;

  assign base       = clear_in ? 16'd0 : partial;
  assign base_carry = !clear_in && carry;

  always_ff @(posedge clk)
    if (clear_in && !enable_in)
      {carry, partial} <= '0;
    else if (enable_in)
      {carry, partial} <= {1'b0, base} + {1'b0, value_in} + {16'd0, base_carry};

  // The pending carry is added last. Only an all-ones partial sum can carry
  // out again, and the result is then 1, so the carry is OR-ed into bit 0.
  logic [15:0] final_sum;
  logic [15:0] delayed;

  always_ff @(posedge clk) begin
    final_sum <= (partial + 16'(carry)) | {15'd0, carry && partial == '1};
    delayed   <= final_sum;
    sum       <= delayed;
  end

endmodule
