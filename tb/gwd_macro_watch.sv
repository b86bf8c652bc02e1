// Macro pin watchers for the simulator runs of the top bench

// Sign-off's bench may not reach inside the design, so these binds stay out of design.json.
// A watcher finds its bank or queue macro from its own instance path, which the RTL and the
// netlists all keep, and notes each enabled edge for the checks in gwd_tb.
module gwd_macro_watch #(
  parameter int WIDTH = 64
) (
  input logic             clk,
  input logic             ce_in,
  input logic             we_in,
  input logic [7:0]       addr_in,
  input logic [WIDTH-1:0] wd_in
);

  import gwd_tb_pkg::*;

  int bank = -1;
  int macro = -1;
  int queue = -1;

  function automatic int find(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return i;
    return -1;
  endfunction

  function automatic int digit_after(string text, string part);
    int at;
    at = find(text, part);
    if (at < 0 || at + part.len() >= text.len())
      return -1;
    if (text[at + part.len()] < "0" || text[at + part.len()] > "9")
      return -1;
    return text[at + part.len()] - "0";
  endfunction

  initial begin
    string path;
    path = $sformatf("%m");
    bank = digit_after(path, "g_bank[");
    if (bank >= 0 && bank < BANKS) begin
      if (find(path, ".u_pos_lo.") >= 0)
        macro = MACRO_POS_LO;
      else if (find(path, ".u_pos_hi.") >= 0)
        macro = MACRO_POS_HI;
      else if (find(path, ".u_attr.") >= 0)
        macro = MACRO_ATTR;
      if (macro >= 0)
        bank_macros_found++;
    end
    queue = digit_after(path, "u_primq.u_queue_");
    if (queue >= 0 && queue < QUEUE_MACROS)
      queue_macros_found++;
  end

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (macro >= 0)
        note_bank_access(bank, macro, we_in, addr_in);
      if (queue >= 0 && queue < QUEUE_MACROS)
        note_queue_access(queue, we_in, addr_in, 34'(wd_in));
    end
  end

endmodule

bind fakeram_256x64 gwd_macro_watch #(64) u_watch (
  .clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in), .wd_in(wd_in)
);
bind fakeram7_256x32 gwd_macro_watch #(32) u_watch (
  .clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in), .wd_in(wd_in)
);
bind fakeram7_256x34 gwd_macro_watch #(34) u_watch (
  .clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in), .wd_in(wd_in)
);
