// Reorder queues, retire word assembly and context release
// Every admitted context is appended to the linked list of its queue. Each queue moves its oldest contexts, one per
// cycle over all queues and chosen round-robin, from the list into a two-entry window that tracks their done bits,
// and a round-robin arbiter retires the oldest window entry of a queue whose entry is done. The selected context
// reads the header and result stores, the next cycle assembles the retire word, and an output register with one
// skid entry holds it until retire_ready, which only chooses the next state of that output stage.
module sched_reorder
  import sched_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic         admit_valid,
  input  logic [7:0]   admit_context,
  input  logic [3:0]   admit_queue,
  input  logic         admit_noop,
  input  logic [63:0]  admit_header,
  input  logic         done_valid,
  input  logic [7:0]   done_context,
  input  logic [63:0]  done_result,
  output logic         release_valid,
  output logic [7:0]   release_context,
  output logic         retire_valid,
  input  logic         retire_ready,
  output logic [159:0] retire_data,
  output logic         retired
);

  localparam int WINDOW = 2;
  localparam int SEQUENCE_BITS = 19;

  // words selected and not yet taken
  localparam int RETIRE_CAPACITY = 3;

  // queue and context state
  logic [7:0]  link [CONTEXTS];
  logic [CONTEXTS-1:0] done;

  // A queue is its window, then its list from list_head to tail
  logic [7:0]  tail [QUEUES];
  logic [7:0]  list_head [QUEUES];
  logic [QUEUES-1:0] list_valid;
  logic [QUEUES-1:0] list_head_is_tail;

  logic [WINDOW-1:0] slot_valid [QUEUES];
  logic [WINDOW-1:0] slot_done [QUEUES];
  logic [WINDOW-1:0][7:0] slot_context [QUEUES];

  logic [SEQUENCE_BITS-1:0] sequence_number [QUEUES];

  // admission decode
  logic [QUEUES-1:0] admit_here;
  logic              link_write;
  logic [7:0]        link_address;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      admit_here[q] = admit_valid & (admit_queue == 4'(q));
      list_head_is_tail[q] = list_head[q] == tail[q];
    end
  end

  // The old tail gets a link only while it is still in the list. Once the tail has moved into the window, the new
  // context starts the list instead, so a retired tail that is already reused is never written.
  assign link_write = admit_valid & list_valid[admit_queue];
  assign link_address = tail[admit_queue];

  // window fill read
  logic [QUEUES-1:0] fill_queue;
  logic [7:0]        fill_context;
  logic [7:0]        fill_link;
  logic              fill_done;
  logic [QUEUES-1:0] fill;

  always_comb begin
    fill_context = '0;
    for (int q = 0; q < QUEUES; q++) begin
      fill_context = fill_context | ({8{fill_queue[q]}} & list_head[q]);
    end
  end

  // link and done reads through one decoded select
  logic [CONTEXTS-1:0] fill_select;

  always_comb begin
    fill_link = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      fill_select[c] = fill_context == 8'(c);
      fill_link = fill_link | ({8{fill_select[c]}} & link[c]);
    end
  end

  assign fill_done = |(fill_select & done) | (done_valid & (done_context == fill_context));

  // retire arbiter
  logic [1:0]        retire_words;
  logic              retire_space;
  logic [QUEUES-1:0] head_done;
  logic [QUEUES-1:0] priority_mask;
  logic [QUEUES-1:0] grant;
  logic              select;
  logic [QUEUES-1:0] pop;

  function automatic logic [QUEUES-1:0] first_one(input logic [QUEUES-1:0] request);
    logic [QUEUES-1:0] result;
    logic              seen;
    result = '0;
    seen = 1'b0;
    for (int q = 0; q < QUEUES; q++) begin
      result[q] = request[q] & ~seen;
      seen = seen | request[q];
    end
    return result;
  endfunction

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      head_done[q] = slot_valid[q][0] & slot_done[q][0];
    end
  end

  assign retire_space = retire_words != 2'(RETIRE_CAPACITY);
  assign grant = |(head_done & priority_mask) ? first_one(head_done & priority_mask) : first_one(head_done);
  assign select = retire_space & |head_done;
  assign pop = grant & {QUEUES{select}};

  logic [QUEUES-1:0] window_full;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      window_full[q] = slot_valid[q][WINDOW-1];
    end
  end

  assign fill = fill_queue & list_valid & (~window_full | pop);

  // selected context
  logic [7:0]               select_context;
  logic [3:0]               select_queue;
  logic [SEQUENCE_BITS-1:0] select_sequence;

  always_comb begin
    select_context = '0;
    select_queue = '0;
    select_sequence = '0;
    for (int q = 0; q < QUEUES; q++) begin
      select_context = select_context | ({8{grant[q]}} & slot_context[q][0]);
      select_queue = select_queue | ({4{grant[q]}} & 4'(q));
      select_sequence = select_sequence | ({SEQUENCE_BITS{grant[q]}} & sequence_number[q]);
    end
  end

  // queues after the one granted go first next time
  logic [QUEUES-1:0] next_priority_mask;

  always_comb begin
    logic granted_below;
    granted_below = 1'b0;
    for (int q = 0; q < QUEUES; q++) begin
      next_priority_mask[q] = granted_below;
      granted_below = granted_below | grant[q];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      priority_mask <= '0;
    end else if (select) begin
      priority_mask <= next_priority_mask;
    end
  end

  // next fill
  // The choice is made from the next state of every list and window: a queue whose window will be empty goes first,
  // then any window with room. Within each set the choice rotates as the retire arbiter's does: queues after the one
  // chosen last go first. A queue whose window will be empty stays so until it is chosen, so it is chosen within 16
  // cycles. A queue that is not retired in the cycle of its fill can still find its window full, and the fill is then
  // dropped and costs one read.
  logic [QUEUES-1:0] next_list_valid;
  logic [QUEUES-1:0] next_window_empty;
  logic [QUEUES-1:0] next_window_full;
  logic [QUEUES-1:0] fill_urgent;
  logic [QUEUES-1:0] fill_room;
  logic [QUEUES-1:0] fill_last;
  logic [QUEUES-1:0] fill_mask;
  logic [QUEUES-1:0] fill_choice;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      fill_urgent[q] = next_list_valid[q] & next_window_empty[q];
      fill_room[q] = next_list_valid[q] & ~next_window_full[q];
    end
  end

  // queues after the one chosen last go first, from registers only
  always_comb begin
    logic chosen_below;
    chosen_below = 1'b0;
    for (int q = 0; q < QUEUES; q++) begin
      fill_mask[q] = chosen_below;
      chosen_below = chosen_below | fill_last[q];
    end
  end

  always_comb begin
    if (|(fill_urgent & fill_mask)) begin
      fill_choice = first_one(fill_urgent & fill_mask);
    end else if (|fill_urgent) begin
      fill_choice = first_one(fill_urgent);
    end else if (|(fill_room & fill_mask)) begin
      fill_choice = first_one(fill_room & fill_mask);
    end else begin
      fill_choice = first_one(fill_room);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_queue <= '0;
      fill_last <= '0;
    end else begin
      fill_queue <= fill_choice;
      if (|fill_room) begin
        fill_last <= fill_choice;
      end
    end
  end

  // per-queue list and window
  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    logic       tail_clk;
    logic       sequence_clk;
    logic [7:0] stored_tail;
    logic [SEQUENCE_BITS-1:0] stored_sequence;

    sched_clock_gate u_tail_gate (
      .clk       (clk),
      .enable    (admit_here[q]),
      .reset     (reset),
      .test_mode (test_mode),
      .gated_clk (tail_clk)
    );

    always_ff @(posedge tail_clk) begin
      if (admit_here[q]) begin
        stored_tail <= admit_context;
      end
    end

    assign tail[q] = stored_tail;

    sched_clock_gate u_sequence_gate (
      .clk       (clk),
      .enable    (pop[q]),
      .reset     (reset),
      .test_mode (test_mode),
      .gated_clk (sequence_clk)
    );

    always_ff @(posedge sequence_clk) begin
      if (reset) begin
        stored_sequence <= '0;
      end else if (pop[q]) begin
        stored_sequence <= select_sequence + 1'b1;
      end
    end

    assign sequence_number[q] = stored_sequence;

    // list head
    logic [7:0] stored_list_head;
    logic       stored_list_valid;

    assign next_list_valid[q] = admit_here[q] | (stored_list_valid & ~(fill[q] & list_head_is_tail[q]));

    always_ff @(posedge clk) begin
      if (reset) begin
        stored_list_valid <= 1'b0;
      end else begin
        stored_list_valid <= next_list_valid[q];
      end
      if (fill[q]) begin
        if (!list_head_is_tail[q]) begin
          stored_list_head <= fill_link;
        end else if (admit_here[q]) begin
          stored_list_head <= admit_context;
        end
      end else if (admit_here[q] && !stored_list_valid) begin
        stored_list_head <= admit_context;
      end
    end

    assign list_head[q] = stored_list_head;
    assign list_valid[q] = stored_list_valid;

    // window
    logic [WINDOW-1:0] marked_done;
    logic [WINDOW-1:0] shifted_valid;
    logic [WINDOW-1:0] shifted_done;
    logic [WINDOW-1:0][7:0] shifted_context;
    logic [WINDOW-1:0] fill_slot;

    always_comb begin
      logic lower_free;
      for (int k = 0; k < WINDOW; k++) begin
        marked_done[k] = slot_done[q][k] | (done_valid & (done_context == slot_context[q][k]));
      end
      for (int k = 0; k < WINDOW; k++) begin
        if (pop[q]) begin
          shifted_valid[k] = k + 1 < WINDOW ? slot_valid[q][(k + 1) % WINDOW] : 1'b0;
          shifted_done[k] = marked_done[(k + 1) % WINDOW];
          shifted_context[k] = slot_context[q][(k + 1) % WINDOW];
        end else begin
          shifted_valid[k] = slot_valid[q][k];
          shifted_done[k] = marked_done[k];
          shifted_context[k] = slot_context[q][k];
        end
      end
      lower_free = 1'b0;
      for (int k = 0; k < WINDOW; k++) begin
        fill_slot[k] = fill[q] & ~shifted_valid[k] & ~lower_free;
        lower_free = lower_free | ~shifted_valid[k];
      end
    end

    logic [WINDOW-1:0] stored_valid;
    logic [WINDOW-1:0] stored_done;
    logic [WINDOW-1:0][7:0] stored_context;

    assign next_window_empty[q] = ~shifted_valid[0] & ~fill_slot[0];
    assign next_window_full[q] = shifted_valid[WINDOW-1] | fill_slot[WINDOW-1];

    always_ff @(posedge clk) begin
      for (int k = 0; k < WINDOW; k++) begin
        if (reset) begin
          stored_valid[k] <= 1'b0;
        end else begin
          stored_valid[k] <= shifted_valid[k] | fill_slot[k];
        end
        if (fill_slot[k]) begin
          stored_done[k] <= fill_done;
          stored_context[k] <= stored_list_head;
        end else begin
          stored_done[k] <= shifted_done[k];
          stored_context[k] <= shifted_context[k];
        end
      end
    end

    assign slot_valid[q] = stored_valid;
    assign slot_done[q] = stored_done;
    assign slot_context[q] = stored_context;
  end

  // links
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_link
    logic       link_enable;
    logic       link_clk;
    logic [7:0] stored_link;

    assign link_enable = link_write & (link_address == 8'(c));

    sched_clock_gate u_link_gate (
      .clk       (clk),
      .enable    (link_enable),
      .reset     (reset),
      .test_mode (test_mode),
      .gated_clk (link_clk)
    );

    always_ff @(posedge link_clk) begin
      if (link_enable) begin
        stored_link <= admit_context;
      end
    end

    assign link[c] = stored_link;
  end

  // done bits
  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (reset) begin
        done[c] <= 1'b0;
      end else if (admit_valid && admit_context == 8'(c)) begin
        done[c] <= admit_noop;
      end else if (done_valid && done_context == 8'(c)) begin
        done[c] <= 1'b1;
      end
    end
  end

  // header and result stores
  logic [63:0] header_data [2];
  logic [63:0] result_data [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    sched_sram_2p_128x64 u_header (
      .clk           (clk),
      .read_enable   (select && select_context[7] == 1'(b)),
      .read_address  (select_context[6:0]),
      .read_data     (header_data[b]),
      .write_enable  (admit_valid && admit_context[7] == 1'(b)),
      .write_address (admit_context[6:0]),
      .write_data    (admit_header),
      .write_mask    ({64{1'b1}})
    );

    sched_sram_2p_128x64 u_result (
      .clk           (clk),
      .read_enable   (select && select_context[7] == 1'(b)),
      .read_address  (select_context[6:0]),
      .read_data     (result_data[b]),
      .write_enable  (done_valid && done_context[7] == 1'(b)),
      .write_address (done_context[6:0]),
      .write_data    (done_result),
      .write_mask    ({64{1'b1}})
    );
  end

  // read stage
  // A word that finds the output register and the skid entry full waits here. No new read starts while it waits,
  // and the header and result stores hold their read data until the next read, so it needs no storage of its own.
  logic                     read_valid;
  logic [7:0]               read_context;
  logic [3:0]               read_queue;
  logic [SEQUENCE_BITS-1:0] read_sequence;

  always_ff @(posedge clk) begin
    if (select) begin
      read_context <= select_context;
      read_queue <= select_queue;
      read_sequence <= select_sequence;
    end
  end

  // retire word
  logic [63:0]  header;
  logic [63:0]  result;
  logic         noop;
  logic [159:0] word;

  assign header = header_data[read_context[7]];
  assign result = result_data[read_context[7]];
  assign noop = header[DESC_OPCODE_MSB-64:DESC_OPCODE_LSB-64] == 4'd0;
  assign word = {noop ? 64'd0 : result, header, read_sequence, read_queue, read_context, noop};

  // output register and skid entry
  // Each flop here has one next state for a cycle with retire_ready high and one for a cycle with it low, both
  // formed from registered state and the waiting word, so the port only drives the select of the last mux.
  logic         out_valid;
  logic [159:0] out_data;
  logic         skid_valid;
  logic [159:0] skid_data;
  logic         output_full;

  logic         hold_out_valid;
  logic         hold_skid_valid;
  logic         hold_read_valid;
  logic [159:0] hold_out_data;
  logic [159:0] hold_skid_data;
  logic         take_out_valid;
  logic         take_skid_valid;
  logic [159:0] take_out_data;
  logic [1:0]   hold_words;
  logic [1:0]   take_words;

  assign output_full = out_valid & skid_valid;

  assign hold_out_valid = out_valid | read_valid;
  assign hold_skid_valid = skid_valid | (out_valid & read_valid);
  assign hold_read_valid = select | (read_valid & output_full);
  assign hold_out_data = out_valid ? out_data : word;
  assign hold_skid_data = skid_valid ? skid_data : word;

  assign take_out_valid = skid_valid | read_valid;
  assign take_skid_valid = skid_valid & read_valid;
  assign take_out_data = skid_valid ? skid_data : word;

  assign hold_words = retire_words + 2'(select);
  assign take_words = retire_words + 2'(select) - 2'(out_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      retire_words <= '0;
      release_valid <= 1'b0;
      retired <= 1'b0;
    end else begin
      read_valid <= retire_ready ? select : hold_read_valid;
      out_valid <= retire_ready ? take_out_valid : hold_out_valid;
      skid_valid <= retire_ready ? take_skid_valid : hold_skid_valid;
      retire_words <= retire_ready ? take_words : hold_words;
      release_valid <= retire_ready & out_valid;
      retired <= retire_ready & out_valid;
    end
    out_data <= retire_ready ? take_out_data : hold_out_data;
    skid_data <= retire_ready ? word : hold_skid_data;
    release_context <= out_data[8:1];
  end

  assign retire_valid = out_valid;
  assign retire_data = out_data;

  // checks
  logic         held;
  logic [159:0] held_data;

  always_ff @(posedge clk) begin
    held <= !reset && out_valid && !retire_ready;
    held_data <= out_data;
  end

  // A check counts only once a reset has been seen at a clock edge, because any flop may start at a random value.
  always_ff @(posedge clk) begin
    static logic reset_seen = 1'b0;

    if (reset) begin
      reset_seen <= 1'b1;
    end
    if (!reset && reset_seen) begin
      assert (!(admit_valid && done_valid && admit_context == done_context))
        else $error("reorder: admission and done name one context");
      assert (!(done_valid && done[done_context]))
        else $error("reorder: done for a context that is already done");
      assert (!(select && read_valid && output_full))
        else $error("reorder: read started while a word waits in the read stage");
      assert (32'(retire_words) == 32'(read_valid) + 32'(out_valid) + 32'(skid_valid))
        else $error("reorder: retire word count differs from the words held");
      assert (!held || (out_valid && out_data == held_data))
        else $error("reorder: retire word changed while it was not taken");
    end
  end

endmodule
