module rtr_interval_timer (
  input  logic       ref_clk,
  input  logic       ref_rst_n,
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] interval,
  output logic       interval_end
);

  // reference divider, high for the second half of each 8 cycles
  logic [2:0] divider;

  always_ff @(posedge ref_clk) begin
    if (!ref_rst_n) begin
      divider <= '0;
    end else begin
      divider <= divider + 1'b1;
    end
  end

  // a reset clears the divider and lowers the level, which is never a tick
  logic tick_level;

  rtr_sync u_tick_sync (
    .clk      (clk),
    .data_in  (divider[2]),
    .data_out (tick_level)
  );

  logic tick_previous;
  logic tick;
  logic [7:0] tick_count;

  assign tick = tick_level && !tick_previous;
  assign interval_end = tick && (({1'b0, tick_count} + 9'd1) >= {1'b0, interval});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_previous <= 1'b0;
      tick_count <= '0;
    end else begin
      tick_previous <= tick_level;
      if (interval_end) begin
        tick_count <= '0;
      end else if (tick) begin
        tick_count <= tick_count + 1'b1;
      end
    end
  end

endmodule
