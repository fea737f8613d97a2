// Victim buffer
//
// We park the open slots of a displaced or evicted line here until they have
// been ORed into both signature rows of the line. Lookups compare every valid
// entry like a tracker entry. An entry stays visible until the cycle after its
// drain write, so a lookup that read the signature rows before that write is
// still decided with it.
module htm_bank_victim_buffer
  import htm_bank_pkg::*;
#(
  parameter int ENTRIES = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [31:0]                 retiring,

  // fill at the decision
  input  logic                        fill_valid,
  input  logic [31:0]                 fill_line,
  input  logic                        fill_mode,
  input  logic [31:0]                 fill_slots,

  // lookup compare in cycle 5
  input  logic [31:0]                 compare_line,
  output logic [31:0]                 compare_slots,
  output logic [31:0]                 compare_writers,

  // drain, never onto a signature row with a write still pending
  input  logic [2:0]                  pending_signature,
  input  logic [2:0][7:0]             pending_signature_row0,
  input  logic [2:0][7:0]             pending_signature_row1,
  output logic                        drain_valid,
  output logic [$clog2(ENTRIES)-1:0]  drain_index,
  output logic [7:0]                  drain_row0,
  output logic [7:0]                  drain_row1,
  input  logic                        drain_issue,
  input  logic [$clog2(ENTRIES)-1:0]  read_index,
  output logic                        read_mode,
  output logic [31:0]                 read_slots,
  input  logic                        release_valid,
  input  logic [$clog2(ENTRIES)-1:0]  release_index,

  output logic [$clog2(ENTRIES):0]    occupied,
  output logic                        nonempty
);

  localparam int INDEX_BITS = $clog2(ENTRIES);

  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] draining;
  logic [31:0]        line  [ENTRIES];
  logic               mode  [ENTRIES];
  logic [31:0]        slots [ENTRIES];
  logic [7:0]         row0  [ENTRIES];
  logic [7:0]         row1  [ENTRIES];
  logic [7:0]         fill_row0;
  logic [7:0]         fill_row1;

  // signature rows of the line, kept so that the drain check is short
  htm_bank_hash u_fill_hash (
    .line_index (fill_line),
    .row0       (fill_row0),
    .row1       (fill_row1)
  );

  // free entry for a fill
  logic [ENTRIES-1:0] fill_select;

  always_comb begin
    fill_select = '0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (!valid[index]) begin
        fill_select = '0;
        fill_select[index] = 1'b1;
      end
    end
  end

  // entry state
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic do_fill;
    logic do_release;
    logic do_issue;
    logic slots_gone;
    logic slots_update;

    // An entry whose slots have all retired is dropped only while no drain of it is issued
    // or in flight: from its issue to its release the entry stays valid, so no fill takes it
    // and the release clears the entry that the drain read.
    assign do_fill = fill_valid && fill_select[index];
    assign do_release = release_valid && release_index == INDEX_BITS'(index);
    assign do_issue = drain_issue && drain_index == INDEX_BITS'(index);
    assign slots_gone = valid[index] && !draining[index] && !do_issue && (slots[index] & ~retiring) == '0;
    assign slots_update = do_fill || (valid[index] && (slots[index] & retiring) != '0);

    always_ff @(posedge clk) begin
      if (!rst_n || do_fill || do_release || slots_gone) begin
        valid[index] <= rst_n && do_fill;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || do_fill || do_release || do_issue) begin
        draining[index] <= rst_n && !do_fill && !do_release;
      end
    end

    always_ff @(posedge clk) begin
      if (do_fill) begin
        line[index] <= fill_line;
        mode[index] <= fill_mode;
        row0[index] <= fill_row0;
        row1[index] <= fill_row1;
      end
    end

    // Retiring slots are dropped every cycle.
    always_ff @(posedge clk) begin
      if (slots_update) begin
        slots[index] <= do_fill ? fill_slots : slots[index] & ~retiring;
      end
    end
  end

  // lookup compare
  always_comb begin
    compare_slots = '0;
    compare_writers = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (valid[index] && line[index] == compare_line) begin
        compare_slots = compare_slots | slots[index];
        if (mode[index]) begin
          compare_writers = compare_writers | slots[index];
        end
      end
    end
  end

  // Drain candidate. Writes pending in cycles 4 and 5 now are still pending
  // when the drain issues in the next cycle. The one in cycle 6 is then
  // being written, which keeps every drain out of that slot.
  logic [ENTRIES-1:0] row_pending;

  always_comb begin
    row_pending = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      for (int stage = 0; stage < 2; stage++) begin
        if (pending_signature[stage]
            && (pending_signature_row0[stage] == row0[index] || pending_signature_row1[stage] == row1[index])) begin
          row_pending[index] = 1'b1;
        end
      end
    end
  end

  logic                  pick_valid;
  logic [INDEX_BITS-1:0] pick_index;

  always_comb begin
    pick_valid = 1'b0;
    pick_index = '0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (valid[index] && !draining[index] && !row_pending[index] && (slots[index] & ~retiring) != '0) begin
        pick_valid = 1'b1;
        pick_index = INDEX_BITS'(index);
      end
    end
  end

  // The drain is picked a cycle ahead. The issue stage lets no drain follow
  // another background access, so the stages that the pick compared are the
  // ones still pending when it issues. A fill in between waits a cycle.
  logic                  candidate;
  logic [INDEX_BITS-1:0] candidate_index;

  always_ff @(posedge clk) begin
    if (!rst_n || candidate || pick_valid) begin
      candidate <= rst_n && pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      candidate_index <= pick_index;
    end
  end

  assign drain_valid = candidate && valid[candidate_index] && !draining[candidate_index];
  assign drain_index = candidate_index;
  assign drain_row0 = row0[drain_index];
  assign drain_row1 = row1[drain_index];
  assign read_mode = mode[read_index];
  assign read_slots = slots[read_index];

  // occupancy
  always_comb begin
    occupied = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      occupied = occupied + (INDEX_BITS + 1)'(valid[index]);
    end
  end

  assign nonempty = valid != '0;

endmodule
