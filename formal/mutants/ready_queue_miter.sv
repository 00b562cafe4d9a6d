// Miter of the ready queue against the copy with mutant 97 (entry 2 loads the chain head on any open gate)
module ready_queue_miter
  import sched_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         head_valid,
  input  ready_entry_t head_entry,
  input  logic         wake_valid,
  input  ready_entry_t wake_entry,
  input  logic         credit_available
);

  localparam int DEPTH = 32;
  localparam int MUTATED = 2;

  // reset sequence
  // The unit reset is the synchronizer output, so it is free for two cycles and then held for the rest of the
  // 40-cycle core reset.
  logic       initial_step = 1'b1;
  logic [5:0] cycle = 6'd0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    initial_step <= 1'b0;
    if (cycle != 6'd63) begin
      cycle <= cycle + 6'd1;
    end
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (cycle >= 6'd2 && cycle < 6'd40) begin
      assume (reset);
    end
  end

  // original and mutated units
  logic         original_select_valid;
  ready_entry_t original_select_entry;
  logic [6:0]   original_free_slots;
  logic         mutant_select_valid;
  ready_entry_t mutant_select_entry;
  logic [6:0]   mutant_free_slots;

  sched_ready_queue_original #(.DEPTH(DEPTH)) u_original (
    .clk              (clk),
    .reset            (reset),
    .test_mode        (1'b0),
    .head_valid       (head_valid),
    .head_entry       (head_entry),
    .wake_valid       (wake_valid),
    .wake_entry       (wake_entry),
    .credit_available (credit_available),
    .select_valid     (original_select_valid),
    .select_entry     (original_select_entry),
    .free_slots       (original_free_slots)
  );

  sched_ready_queue_mutant #(.DEPTH(DEPTH)) u_mutant (
    .clk              (clk),
    .reset            (reset),
    .test_mode        (1'b0),
    .head_valid       (head_valid),
    .head_entry       (head_entry),
    .wake_valid       (wake_valid),
    .wake_entry       (wake_entry),
    .credit_available (credit_available),
    .select_valid     (mutant_select_valid),
    .select_entry     (mutant_select_entry),
    .free_slots       (mutant_free_slots)
  );

  // outputs
  always_comb begin
    assert (original_select_valid == mutant_select_valid);
    assert (original_select_entry == mutant_select_entry);
    assert (original_free_slots == mutant_free_slots);
  end

  // state
  // Mutant 97 leaves stored_woken and the age matrix alone, so only the stored entry of entry 2 can differ.
  logic             common_equal;
  logic [DEPTH-1:0] entry_equal;
  logic [DEPTH-1:0] woken_equal;
  logic [DEPTH-2:0] row_equal;

  assign common_equal = u_original.valid == u_mutant.valid
                        && u_original.waiting_head == u_mutant.waiting_head
                        && u_original.woken_streak == u_mutant.woken_streak
                        && u_original.free_slots == u_mutant.free_slots;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign entry_equal[i] = u_original.g_entry[i].stored_entry == u_mutant.g_entry[i].stored_entry;
    assign woken_equal[i] = u_original.g_entry[i].stored_woken == u_mutant.g_entry[i].stored_woken;
  end

  for (genvar a = 0; a < DEPTH - 1; a++) begin : g_row
    assign row_equal[a] = u_original.g_row[a].stored_row == u_mutant.g_row[a].stored_row;
  end

  // start from one state
  always_comb begin
    if (initial_step) begin
      assume (common_equal && &entry_equal && &woken_equal && &row_equal);
    end
  end

  // invariants
  // Only a clock edge in reset can separate the copies. A valid entry 2 was loaded by its own insert in both.
  always_comb begin
    assert (common_equal && &woken_equal && &row_equal);
    for (int i = 0; i < DEPTH; i++) begin
      if (i != MUTATED || !reset_seen || u_original.valid[i]) begin
        assert (entry_equal[i]);
      end
    end
    if (reset_seen) begin
      assert ((u_original.waiting_head & ~u_original.valid) == '0);
    end
  end

endmodule
