// Environment of the mutant 91 miter, proved on admission, ready queue, issue, write-back and context state
// The miter assumes that out of reset context 199 is selected and issued only after an admission since that reset.
// We prove both facts here by 1-induction, with the context 199 entries of the ready queue, the link memory and the
// pipeline registers between them as invariants. The index table, the reorder unit and the control registers are
// cut into free inputs, which only adds behaviours, and the test-mode pin is held low as in the miter.
module context_state_environment
  import sched_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    desc_valid,
  input  logic [127:0]            desc_data,
  input  logic [31:0]             hash_seed,
  input  logic [8:0]              ctx_limit,
  input  logic [5:0]              credit_limit,
  input  table_entry_t [WAYS-1:0] table_read_entry,
  input  logic                    release_valid,
  input  logic [7:0]              release_context,
  input  logic                    issue_credit,
  input  logic                    wb_valid,
  input  logic [7:0]              wb_tag,
  input  logic [63:0]             wb_result
);

  localparam logic [7:0] MUTATED = 8'd199;
  localparam int LINK_CTX_MSB = $bits(ready_entry_t) - 1;

  // reset and admission of the mutated context, as the miter counts them
  logic reset_seen = 1'b0;
  logic admitted = 1'b0;

  logic       assign_valid;
  logic [7:0] admit_context;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
    if (assign_valid && admit_context == MUTATED) begin
      admitted <= 1'b1;
    end else if (reset) begin
      admitted <= 1'b0;
    end
  end

  // completion and issue
  logic        complete_valid;
  logic [7:0]  complete_context;
  logic        complete_accept;
  logic        complete_wake;
  logic        complete_forward;
  logic        issue_valid;
  issue_word_t issue_word;

  // admission
  logic                    table_read_enable;
  logic [5:0]              table_read_set;
  table_entry_t            table_write_entry;
  logic [5:0]              state_lookup_set;
  logic [WAYS-1:0]         state_lookup_live;
  logic [WAYS-1:0]         state_lookup_tail_issued;
  logic                    chain_ending;
  logic                    chain_end_valid;
  logic [7:0]              chain_end_context;
  logic                    selected_valid;
  logic [7:0]              selected_context;
  logic [5:0]              selected_set;
  logic                    select_reserve;
  logic                    marking_valid;
  logic [7:0]              marking_context;
  logic                    wake_valid;
  ready_entry_t            wake_entry;
  logic [6:0]              free_slots;
  logic                    admit_valid;
  logic                    admit_noop;
  logic [3:0]              admit_queue;
  logic [63:0]             admit_header;
  logic [5:0]              assign_set;
  logic [1:0]              assign_way;
  ready_entry_t            assign_entry;
  logic [63:0]             assign_operand;
  logic                    head_valid;
  logic                    append_valid;
  logic [7:0]              append_tail;
  logic                    desc_ready;
  logic [8:0]              in_flight;
  logic                    ev_admitted;
  logic                    ev_chained;
  logic                    ev_set_full;

  sched_admit u_admit (
    .clk                      (clk),
    .reset                    (reset),
    .test_mode                (1'b0),
    .desc_valid               (desc_valid),
    .desc_ready               (desc_ready),
    .desc_data                (desc_data),
    .hash_seed                (hash_seed),
    .ctx_limit                (ctx_limit),
    .in_flight                (in_flight),
    .table_read_enable        (table_read_enable),
    .table_read_set           (table_read_set),
    .table_read_entry         (table_read_entry),
    .table_write_entry        (table_write_entry),
    .state_lookup_set         (state_lookup_set),
    .state_lookup_live        (state_lookup_live),
    .state_lookup_tail_issued (state_lookup_tail_issued),
    .chain_ending             (chain_ending),
    .chain_ending_context     (complete_context),
    .chain_end_valid          (chain_end_valid),
    .chain_end_context        (chain_end_context),
    .selected_valid           (selected_valid),
    .selected_context         (selected_context),
    .marking_valid            (marking_valid),
    .marking_context          (marking_context),
    .select_reserve           (select_reserve),
    .wake_valid               (wake_valid),
    .free_slots               (free_slots),
    .admit_valid              (admit_valid),
    .admit_noop               (admit_noop),
    .admit_context            (admit_context),
    .admit_queue              (admit_queue),
    .admit_header             (admit_header),
    .assign_valid             (assign_valid),
    .assign_set               (assign_set),
    .assign_way               (assign_way),
    .assign_entry             (assign_entry),
    .assign_operand           (assign_operand),
    .head_valid               (head_valid),
    .append_valid             (append_valid),
    .append_tail              (append_tail),
    .release_valid            (release_valid),
    .release_context          (release_context),
    .ev_admitted              (ev_admitted),
    .ev_chained               (ev_chained),
    .ev_set_full              (ev_set_full)
  );

  // context state
  sched_context_state u_context_state (
    .clk                (clk),
    .reset              (reset),
    .test_mode          (1'b0),
    .lookup_set         (state_lookup_set),
    .lookup_live        (state_lookup_live),
    .lookup_tail_issued (state_lookup_tail_issued),
    .assign_valid       (assign_valid),
    .assign_context     (admit_context),
    .assign_set         (assign_set),
    .assign_way         (assign_way),
    .append_valid       (append_valid),
    .append_tail        (append_tail),
    .selected_valid     (selected_valid),
    .selected_context   (selected_context),
    .selected_set       (selected_set),
    .select_reserve     (select_reserve),
    .marking_valid      (marking_valid),
    .marking_context    (marking_context),
    .issued_valid       (issue_valid),
    .issued_context     (issue_word.ctx),
    .complete_valid     (complete_valid),
    .complete_context   (complete_context),
    .complete_accept    (complete_accept),
    .complete_wake      (complete_wake),
    .complete_forward   (complete_forward),
    .chain_ending       (chain_ending),
    .chain_end_valid    (chain_end_valid),
    .chain_end_context  (chain_end_context)
  );

  // ready queue and issue
  logic         select_valid;
  ready_entry_t select_entry;
  logic         credit_available;
  logic         ev_issued;

  sched_ready_queue #(
    .DEPTH (32)
  ) u_ready_queue (
    .clk              (clk),
    .reset            (reset),
    .test_mode        (1'b0),
    .head_valid       (head_valid),
    .head_entry       (assign_entry),
    .wake_valid       (wake_valid),
    .wake_entry       (wake_entry),
    .credit_available (credit_available),
    .select_valid     (select_valid),
    .select_entry     (select_entry),
    .free_slots       (free_slots)
  );

  sched_issue u_issue (
    .clk                   (clk),
    .reset                 (reset),
    .test_mode             (1'b0),
    .select_valid          (select_valid),
    .select_entry          (select_entry),
    .credit_available      (credit_available),
    .credit_limit          (credit_limit),
    .operand_write_valid   (assign_valid),
    .operand_write_context (admit_context),
    .operand_write_data    (assign_operand),
    .selected_valid        (selected_valid),
    .selected_context      (selected_context),
    .selected_set          (selected_set),
    .issue_valid           (issue_valid),
    .issue_data            (issue_word),
    .issue_credit          (issue_credit),
    .ev_issued             (ev_issued)
  );

  // write-back
  logic        done_valid;
  logic [7:0]  done_context;
  logic [63:0] done_result;
  logic        ev_wb_dropped;

  sched_writeback u_writeback (
    .clk              (clk),
    .reset            (reset),
    .wb_valid         (wb_valid),
    .wb_tag           (wb_tag),
    .wb_result        (wb_result),
    .complete_valid   (complete_valid),
    .complete_context (complete_context),
    .complete_accept  (complete_accept),
    .complete_wake    (complete_wake),
    .complete_forward (complete_forward),
    .append_valid     (append_valid),
    .append_tail      (append_tail),
    .append_entry     (assign_entry),
    .wake_valid       (wake_valid),
    .wake_entry       (wake_entry),
    .done_valid       (done_valid),
    .done_context     (done_context),
    .done_result      (done_result),
    .ev_wb_dropped    (ev_wb_dropped)
  );

  // link words that name the mutated context
  logic [255:0] link_names_mutated;
  logic [1:0]   read_names_mutated;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar a = 0; a < 128; a++) begin : g_word
      assign link_names_mutated[b * 128 + a] =
        u_writeback.g_link[b].u_link.u_macro.mem[a][LINK_CTX_MSB -: 8] == MUTATED;
    end
    assign read_names_mutated[b] = u_writeback.link_data[b][LINK_CTX_MSB -: 8] == MUTATED;
  end

  // ready-queue entries that name the mutated context
  logic [31:0] entry_names_mutated;

  for (genvar i = 0; i < 32; i++) begin : g_entry
    assign entry_names_mutated[i] = u_ready_queue.g_entry[i].stored_entry.ctx == MUTATED;
  end

  // invariants
  always_comb begin
    if (reset_seen) begin
      assert (assign_valid == (u_admit.apply_valid && !u_admit.apply_noop));
      assert (!u_admit.apply_head || !u_admit.apply_noop);
      assert (!u_admit.apply_append || !u_admit.apply_noop);
      assert ((u_ready_queue.waiting_head & ~u_ready_queue.valid) == '0);
      assert (admitted || (u_context_state.has_successor & link_names_mutated) == '0);
      assert (admitted || !(wake_valid && u_writeback.wake_forward && u_writeback.forward_entry.ctx == MUTATED));
      assert (admitted || !(wake_valid && !u_writeback.wake_forward && read_names_mutated[u_writeback.wake_bank]));
      assert (admitted || (u_ready_queue.valid & entry_names_mutated) == '0);
      assert (admitted || !(selected_valid && selected_context == MUTATED));
      assert (admitted || !(issue_valid && issue_word.ctx == MUTATED));
    end
  end

  // the miter's environment, as it states it
  always_comb begin
    if (reset_seen && !reset && selected_valid && selected_context == MUTATED) begin
      assert (admitted);
    end
    if (reset_seen && !reset && issue_valid && issue_word.ctx == MUTATED) begin
      assert (admitted);
    end
  end

endmodule
