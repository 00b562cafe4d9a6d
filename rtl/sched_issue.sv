// Issue: operand read, issue register and the outstanding-credit count
// The select of the ready queue addresses the operand store in its own cycle. One cycle later the operand is at the
// SRAM output and the issue register loads the word, which is at the pins in the cycle after. The count of words
// outstanding at the pins rises as the issue register loads and falls with each credit, and selects stop while that
// count plus the two words in the pipeline would reach CREDIT_LIMIT.
module sched_issue
  import sched_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,

  input  logic         select_valid,
  input  ready_entry_t select_entry,
  output logic         credit_available,
  input  logic [5:0]   credit_limit,

  input  logic         operand_write_valid,
  input  logic [7:0]   operand_write_context,
  input  logic [63:0]  operand_write_data,

  output logic         selected_valid,
  output logic [7:0]   selected_context,
  output logic [5:0]   selected_set,

  output logic         issue_valid,
  output logic [95:0]  issue_data,
  input  logic         issue_credit,

  output logic         ev_issued
);

  // Operand store, banked by context[7]
  // Both banks are read on a select so that the late grant only drives the address.
  logic [1:0][63:0] operand_data;

  for (genvar b = 0; b < 2; b++) begin : g_operand
    sched_sram_2p_128x64 u_operand (
      .clk           (clk),
      .read_enable   (select_valid),
      .read_address  (select_entry.ctx[6:0]),
      .read_data     (operand_data[b]),
      .write_enable  (operand_write_valid && operand_write_context[7] == 1'(b)),
      .write_address (operand_write_context[6:0]),
      .write_data    (operand_write_data),
      .write_mask    ({64{1'b1}})
    );
  end

  // select register
  ready_entry_t selected_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      selected_valid <= 1'b0;
    end else begin
      selected_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    selected_entry <= select_entry;
  end

  assign selected_context = selected_entry.ctx;
  assign selected_set = index_set(selected_entry.index[11:0]);

  // issue register
  issue_word_t issue_word;
  logic        issue_clk;

  sched_clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (selected_valid),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_word.ctx <= selected_entry.ctx;
    issue_word.flags <= selected_entry.flags;
    issue_word.opcode <= selected_entry.opcode;
    issue_word.index <= selected_entry.index;
    issue_word.operand <= operand_data[selected_entry.ctx[7]];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= selected_valid;
    end
  end

  assign issue_data = issue_word;
  assign ev_issued = issue_valid;

  // Credits
  // A credit is registered at the pin and ignored when no word is outstanding. A word counts as outstanding from the
  // cycle in which it is at the pins.
  logic       credit_q;
  logic [5:0] outstanding;
  logic       credit_taken;
  logic [6:0] committed;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= issue_credit;
    end
  end

  assign credit_taken = credit_q && outstanding != 6'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= 6'd0;
    end else begin
      outstanding <= outstanding + 6'(issue_valid) - 6'(credit_taken);
    end
  end

  assign committed = 7'(outstanding) + 7'(selected_valid) + 7'(issue_valid);
  assign credit_available = committed < 7'(credit_limit);

  // checks
  // A check counts only once a reset has been seen at a clock edge, because any flop may start at a random value.
  always @(posedge clk) begin
    static logic reset_seen = 1'b0;

    if (reset) begin
      reset_seen <= 1'b1;
    end
    if (!reset && reset_seen) begin
      assert (!(issue_valid && outstanding == 6'd63))
        else $error("issue: outstanding count overflow");
      assert (!select_valid || credit_available)
        else $error("issue: select without a credit");
    end
  end

endmodule
