// Response select of one port: round robin over the bank sources and the table source,
// into the port's output register.
module htm_home_response #(
  parameter int SOURCES = 9
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [SOURCES-1:0]        source_valid,
  input  logic [SOURCES*48-1:0]     source_word,
  output logic [SOURCES-1:0]        source_taken,
  output logic                      rsp_valid,
  input  logic                      rsp_ready,
  output logic [47:0]               rsp_data,
  output logic                      transfer
);

  logic               reset;
  logic [SOURCES-1:0] first_q;
  logic [SOURCES*SOURCES-1:0] ahead;
  logic [SOURCES-1:0] chosen;
  logic [47:0]        chosen_word;
  logic               free;
  logic               valid_q;
  logic [47:0]        data_q;

  assign reset = ~rst_n;
  assign free = ~valid_q | rsp_ready;

  // first_q has ones from the source after the last winner upward. The sources that come
  // ahead of each source follow from first_q alone, so each choice is one test of the valid
  // bits against a mask that is ready early, with no select of candidates before it.
  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      for (int j = 0; j < SOURCES; j++) begin
        if (j < i) begin
          ahead[i * SOURCES + j] = first_q[j] | ~first_q[i];
        end else if (j > i) begin
          ahead[i * SOURCES + j] = first_q[j] & ~first_q[i];
        end else begin
          ahead[i * SOURCES + j] = 1'b0;
        end
      end
    end
  end

  for (genvar i = 0; i < SOURCES; i++) begin : g_chosen
    assign chosen[i] = source_valid[i] & (source_valid & ahead[i * SOURCES +: SOURCES]) == '0;
  end

  assign source_taken = free ? chosen : '0;

  always_comb begin
    chosen_word = '0;
    for (int i = 0; i < SOURCES; i++) begin
      chosen_word = chosen_word | (source_word[i * 48 +: 48] & {48{chosen[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset | source_taken != '0) begin
      first_q <= reset ? '1 : ~((chosen << 1) - SOURCES'(1));
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (reset | (free & (valid_q | source_valid != '0))) begin
      valid_q <= ~reset & source_valid != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (free & source_valid != '0) begin
      data_q <= chosen_word;
    end
  end

  // The synchronizer output forces valid low as soon as the core reset is asserted
  assign rsp_valid = valid_q & rst_n;
  assign rsp_data = data_q;
  assign transfer = valid_q & rsp_ready & rst_n;

endmodule
