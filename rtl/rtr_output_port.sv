module rtr_output_port
  import rtr_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  input  logic           push,
  input  logic [1:0]     push_vc,
  input  flit_t          push_flit,
  output logic           space,

  input  logic           tx_ready,
  output logic           tx_valid,
  output logic [1:0]     tx_vc,
  output flit_t          tx_flit
);

  // output register and two skid entries: a flit granted before the
  // receiver's ready fell is still on its way and must find room
  logic [2:0] valid;
  logic [1:0] vc [3];
  flit_t      flit [3];

  logic       pop;
  logic [2:0] shifted_valid;
  logic [2:0] load;

  assign pop = valid[0] && tx_ready;

  always_comb begin
    if (pop) begin
      shifted_valid = {1'b0, valid[2:1]};
    end else begin
      shifted_valid = valid;
    end
    load = '0;
    if (push) begin
      if (!shifted_valid[0]) begin
        load[0] = 1'b1;
      end else if (!shifted_valid[1]) begin
        load[1] = 1'b1;
      end else begin
        load[2] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= shifted_valid | load;
    end
  end

  // the VC drives a control output, so it is reset, and the flits are not
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        vc[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (load[i]) begin
          vc[i] <= push_vc;
        end else if (pop && (i < 2)) begin
          vc[i] <= vc[(i < 2) ? i + 1 : i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (load[i]) begin
        flit[i] <= push_flit;
      end else if (pop && (i < 2)) begin
        flit[i] <= flit[(i < 2) ? i + 1 : i];
      end
    end
  end

  // room for the flit in the crossbar and one more granted now
  assign space = (3'(valid[0]) + 3'(valid[1]) + 3'(valid[2]) + 3'(push)) <= 3'd2;

  assign tx_valid = valid[0] && rst_n;
  assign tx_vc = vc[0];
  assign tx_flit = flit[0];

endmodule
