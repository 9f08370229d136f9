module rtr_sw_alloc
  import rtr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic [HEADS-1:0] request,
  input  logic [2:0]       request_port [HEADS],
  input  logic [1:0]       request_vc [HEADS],
  input  logic [HEADS-1:0] request_last,
  input  logic [HEADS-1:0] preferred,

  output logic [HEADS-1:0] grant,
  output logic [PORTS-1:0] consume_valid,
  output logic [1:0]       consume_vc [PORTS],
  output logic [HEADS-1:0] free,

  output logic [PORTS-1:0] select [PORTS],
  output logic [PORTS-1:0] push,
  output logic [1:0]       push_vc [PORTS]
);

  // input by output request matrix, and the VC that each pair would use
  logic [PORTS-1:0] wants [PORTS];
  logic [VCS-1:0]   candidate [PORTS][PORTS];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int o = 0; o < PORTS; o++) begin
        logic [VCS-1:0] bidders;
        for (int v = 0; v < VCS; v++) begin
          bidders[v] = request[p * VCS + v] && (request_port[p * VCS + v] == 3'(o));
        end
        wants[p][o] = (bidders != '0);
        if ((bidders & preferred[p * VCS +: VCS]) != '0) begin
          candidate[p][o] = bidders & preferred[p * VCS +: VCS];
        end else begin
          candidate[p][o] = first_4(bidders);
        end
      end
    end
  end

  // wrapped wavefront: the cells of one diagonal share no input and no
  // output, so the diagonals are settled one after another, starting
  // from a diagonal that rotates every cycle. the matrix is settled for
  // every starting diagonal at once and the rotation picks one result,
  // which keeps the rotation off the front of the chain
  logic [PORTS-1:0] first_diagonal;
  logic [PORTS-1:0] matched [PORTS][PORTS];
  logic [PORTS-1:0] match [PORTS];

  always_comb begin
    for (int s = 0; s < PORTS; s++) begin
      logic [PORTS-1:0] input_used;
      logic [PORTS-1:0] output_used;
      input_used = '0;
      output_used = '0;
      for (int k = 0; k < PORTS; k++) begin
        logic [PORTS-1:0] input_step;
        logic [PORTS-1:0] output_step;
        input_step = '0;
        output_step = '0;
        for (int p = 0; p < PORTS; p++) begin
          matched[s][p][(k + s + PORTS - p) % PORTS] = wants[p][(k + s + PORTS - p) % PORTS]
              && !input_used[p] && !output_used[(k + s + PORTS - p) % PORTS];
          input_step[p] = matched[s][p][(k + s + PORTS - p) % PORTS];
          output_step[(k + s + PORTS - p) % PORTS] = matched[s][p][(k + s + PORTS - p) % PORTS];
        end
        input_used = input_used | input_step;
        output_used = output_used | output_step;
      end
    end

    for (int p = 0; p < PORTS; p++) begin
      match[p] = '0;
      for (int s = 0; s < PORTS; s++) begin
        match[p] = match[p] | (matched[s][p] & {PORTS{first_diagonal[s]}});
      end
    end
  end

  // grants, and what each output takes
  logic [PORTS-1:0] used [PORTS];

  always_comb begin
    free = '0;
    for (int p = 0; p < PORTS; p++) begin
      grant[p * VCS +: VCS] = '0;
      for (int o = 0; o < PORTS; o++) begin
        grant[p * VCS +: VCS] = grant[p * VCS +: VCS] | (candidate[p][o] & {VCS{match[p][o]}});
      end
    end
    for (int o = 0; o < PORTS; o++) begin
      logic [1:0] vc;
      logic tail;
      vc = '0;
      tail = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        used[o][p] = match[p][o];
        for (int v = 0; v < VCS; v++) begin
          if (match[p][o] && candidate[p][o][v]) begin
            vc = vc | request_vc[p * VCS + v];
            tail = tail | request_last[p * VCS + v];
          end
        end
      end
      consume_valid[o] = (used[o] != '0);
      consume_vc[o] = vc;
      if (tail) begin
        free[o * VCS + int'(vc)] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_diagonal <= 6'd1;
      push <= '0;
    end else begin
      first_diagonal <= {first_diagonal[PORTS-2:0], first_diagonal[PORTS-1]};
      push <= consume_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < PORTS; o++) begin
      select[o] <= used[o];
      push_vc[o] <= consume_vc[o];
    end
  end

endmodule
