module cf_output_full_check #(
  parameter int DEPTH = 32
) (
  input logic       clk,
  input logic       rst,
  input logic       merge_valid,
  input logic [5:0] memory_count
);

  int deepest = 0;
  int deep_bar = 16;
  longint checked_cycles = 0;
  longint merges = 0;
  longint merges_at_full = 0;

  initial begin
    void'($value$plusargs("full_depth=%d", deep_bar));
  end

  // The fifo writes every merged word at the write pointer, so a merge while all
  // entries are held overwrites the oldest unread word. A count past the depth
  // is taken as full too.
  merge_at_full : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(merge_valid && memory_count >= 6'(DEPTH)))
    else begin
      merges_at_full++;
      if (merges_at_full <= 10) $display("%m: merged word at a full output fifo at %0t", $realtime);
    end

  deep_fill : cover property (@(posedge clk) disable iff (rst !== 1'b0)
    memory_count >= 6'(deep_bar));

  // fill statistics
  always @(posedge clk) begin
    if (rst === 1'b0) begin
      checked_cycles++;
      if (merge_valid === 1'b1) merges++;
      if (int'(memory_count) > deepest) deepest = int'(memory_count);
    end
  end

  final begin
    $display("%m: %0d cycles out of reset, %0d merged words, deepest output fifo fill %0d of %0d (bar %0d)",
             checked_cycles, merges, deepest, DEPTH, deep_bar);
    if (merges_at_full > 0)
      $display("OUTPUT FULL FAIL: %0d of %0d merged words arrived at a full output fifo in %m", merges_at_full, merges);
    else if (checked_cycles == 0 || merges == 0)
      $display("OUTPUT FULL FAIL: no merged word seen out of reset in %m");
    else if (deepest < deep_bar)
      $display("OUTPUT FULL FAIL: deepest output fifo fill %0d below %0d in %m", deepest, deep_bar);
    else
      $display("OUTPUT FULL PASS");
  end

endmodule

bind cf_output cf_output_full_check u_full_check (
  .clk(clk),
  .rst(rst),
  .merge_valid(merge_valid),
  .memory_count(memory_count)
);
