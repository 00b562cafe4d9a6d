// Miter of the context state against the copy with mutant 91 (no reset load through the entry gate of context 199)
module context_state_miter
  import sched_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  logic [5:0] lookup_set,
  input  logic       assign_valid,
  input  logic [7:0] assign_context,
  input  logic [5:0] assign_set,
  input  logic [1:0] assign_way,
  input  logic       append_valid,
  input  logic [7:0] append_tail,
  input  logic       selected_valid,
  input  logic [7:0] selected_context,
  input  logic [5:0] selected_set,
  input  logic       issued_valid,
  input  logic [7:0] issued_context,
  input  logic       complete_valid,
  input  logic [7:0] complete_context
);

  localparam logic [7:0] MUTATED = 8'd199;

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

  // admission of the mutated context since the last reset
  logic admitted = 1'b0;

  always_ff @(posedge clk) begin
    if (assign_valid && assign_context == MUTATED) begin
      admitted <= 1'b1;
    end else if (reset) begin
      admitted <= 1'b0;
    end
  end

  // Environment
  // Out of reset, the block selects and issues only contexts that were admitted since the reset, because the ready
  // queue takes its entries from admission and from link words written by admission.
  always_comb begin
    if (reset_seen && !reset && selected_valid && selected_context == MUTATED) begin
      assume (admitted);
    end
    if (reset_seen && !reset && issued_valid && issued_context == MUTATED) begin
      assume (admitted);
    end
  end

  // original and mutated units
  logic [WAYS-1:0] lookup_live [2];
  logic [WAYS-1:0] lookup_tail_issued [2];
  logic [1:0]      select_reserve;
  logic [1:0]      marking_valid;
  logic [7:0]      marking_context [2];
  logic [1:0]      complete_accept;
  logic [1:0]      complete_wake;
  logic [1:0]      complete_forward;
  logic [1:0]      chain_ending;
  logic [1:0]      chain_end_valid;
  logic [7:0]      chain_end_context [2];

  sched_context_state_original u_original (
    .clk                (clk),
    .reset              (reset),
    .test_mode          (1'b0),
    .lookup_set         (lookup_set),
    .lookup_live        (lookup_live[0]),
    .lookup_tail_issued (lookup_tail_issued[0]),
    .assign_valid       (assign_valid),
    .assign_context     (assign_context),
    .assign_set         (assign_set),
    .assign_way         (assign_way),
    .append_valid       (append_valid),
    .append_tail        (append_tail),
    .selected_valid     (selected_valid),
    .selected_context   (selected_context),
    .selected_set       (selected_set),
    .select_reserve     (select_reserve[0]),
    .marking_valid      (marking_valid[0]),
    .marking_context    (marking_context[0]),
    .issued_valid       (issued_valid),
    .issued_context     (issued_context),
    .complete_valid     (complete_valid),
    .complete_context   (complete_context),
    .complete_accept    (complete_accept[0]),
    .complete_wake      (complete_wake[0]),
    .complete_forward   (complete_forward[0]),
    .chain_ending       (chain_ending[0]),
    .chain_end_valid    (chain_end_valid[0]),
    .chain_end_context  (chain_end_context[0])
  );

  sched_context_state_mutant u_mutant (
    .clk                (clk),
    .reset              (reset),
    .test_mode          (1'b0),
    .lookup_set         (lookup_set),
    .lookup_live        (lookup_live[1]),
    .lookup_tail_issued (lookup_tail_issued[1]),
    .assign_valid       (assign_valid),
    .assign_context     (assign_context),
    .assign_set         (assign_set),
    .assign_way         (assign_way),
    .append_valid       (append_valid),
    .append_tail        (append_tail),
    .selected_valid     (selected_valid),
    .selected_context   (selected_context),
    .selected_set       (selected_set),
    .select_reserve     (select_reserve[1]),
    .marking_valid      (marking_valid[1]),
    .marking_context    (marking_context[1]),
    .issued_valid       (issued_valid),
    .issued_context     (issued_context),
    .complete_valid     (complete_valid),
    .complete_context   (complete_context),
    .complete_accept    (complete_accept[1]),
    .complete_wake      (complete_wake[1]),
    .complete_forward   (complete_forward[1]),
    .chain_ending       (chain_ending[1]),
    .chain_end_valid    (chain_end_valid[1]),
    .chain_end_context  (chain_end_context[1])
  );

  // outputs
  always_comb begin
    assert (lookup_live[0] == lookup_live[1]);
    assert (lookup_tail_issued[0] == lookup_tail_issued[1]);
    assert (select_reserve[0] == select_reserve[1]);
    assert (marking_valid[0] == marking_valid[1]);
    assert (marking_context[0] == marking_context[1]);
    assert (complete_accept[0] == complete_accept[1]);
    assert (complete_wake[0] == complete_wake[1]);
    assert (complete_forward[0] == complete_forward[1]);
    assert (chain_ending[0] == chain_ending[1]);
    assert (chain_end_valid[0] == chain_end_valid[1]);
    assert (chain_end_context[0] == chain_end_context[1]);
  end

  // state
  logic         common_equal;
  logic         pipeline_equal;
  logic [255:0] entry_equal;

  assign common_equal = u_original.issued == u_mutant.issued
                        && u_original.has_successor == u_mutant.has_successor
                        && u_original.accepted_last == u_mutant.accepted_last
                        && u_original.chain_end_valid == u_mutant.chain_end_valid
                        && u_original.accepted_context == u_mutant.accepted_context
                        && u_original.marking_valid == u_mutant.marking_valid
                        && u_original.marking_context == u_mutant.marking_context
                        && u_original.marking_set == u_mutant.marking_set
                        && u_original.live == u_mutant.live
                        && u_original.tail_issued == u_mutant.tail_issued;
  assign pipeline_equal = u_original.chain_end_set == u_mutant.chain_end_set
                          && u_original.chain_end_way == u_mutant.chain_end_way
                          && u_original.marking_way == u_mutant.marking_way;

  for (genvar i = 0; i < 256; i++) begin : g_entry
    assign entry_equal[i] = u_original.g_context[i].stored_set == u_mutant.g_context[i].stored_set
                            && u_original.g_context[i].stored_way == u_mutant.g_context[i].stored_way;
  end

  // start from one state
  always_comb begin
    if (initial_step) begin
      assume (common_equal && pipeline_equal && &entry_equal);
    end
  end

  // invariants
  // The entry of the mutated context can differ only from a reset until its next admission, and it is read into
  // the chain-end and marking registers only for a context that is issued or selected.
  always_comb begin
    if (!reset_seen) begin
      assert (common_equal && pipeline_equal && &entry_equal);
    end else begin
      assert (common_equal);
      assert (!u_original.issued[MUTATED] || admitted);
      assert (!u_original.chain_end_valid || u_original.chain_end_set == u_mutant.chain_end_set);
      assert (!u_original.chain_end_valid || u_original.chain_end_way == u_mutant.chain_end_way);
      assert (!u_original.marking_valid || u_original.marking_way == u_mutant.marking_way);
      assert (!admitted || entry_equal[MUTATED]);
      for (int i = 0; i < 256; i++) begin
        if (i != int'(MUTATED)) begin
          assert (entry_equal[i]);
        end
      end
    end
  end

endmodule
