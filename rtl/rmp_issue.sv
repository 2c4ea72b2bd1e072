// Issue select, bank-group credits, the mark register and the format stage.
// Select picks one eligible entry round-robin from the entry after the last
// winner, and the format stage in the next cycle takes its credit and, for a
// read, its return slot and read-tag word. Select runs only while the format
// stage is empty, so the counts it reads are exact without a bypass. One
// entry that is ready but short of a credit or slot is marked: it reserves
// its group's credits and the last slot, and wins as soon as it is eligible.
// The mark has its own rotation pointer, so that it passes every waiting entry
// in turn whatever else issues.
`default_nettype none

module rmp_issue #(
  parameter int HAZARD_ENTRIES = 48
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           link_up,
  input  logic                           cfg_issue_enable,
  input  logic [31:0]                    cfg_credit_limit,

  // Hazard table
  input  logic [HAZARD_ENTRIES-1:0]      entry_ready,
  input  logic [HAZARD_ENTRIES-1:0]      entry_write,
  input  logic [HAZARD_ENTRIES-1:0][2:0] entry_group,
  output logic [HAZARD_ENTRIES-1:0]      grant,
  output logic [HAZARD_ENTRIES-1:0]      format_select,
  input  logic [47:0]                    format_address,
  input  logic [11:0]                    format_tag,
  input  logic                           format_write,

  // Return slots
  input  logic [5:0]                     next_slot,
  input  logic [2:1]                     slots_free_at_least,
  output logic                           slot_take,

  // TX packer and write buffer
  input  logic [1:0]                     read_queue_count,
  output logic                           header_valid,
  output logic                           header_write,
  output logic [5:0]                     header_link_tag,
  output logic [47:0]                    header_address,
  output logic                           strobe_read_enable,
  output logic [5:0]                     strobe_read_line,

  // RX decode
  input  logic                           return_header_next,
  input  logic                           lookup_valid,
  input  logic [5:0]                     lookup_slot,
  output logic [5:0]                     lookup_entry,
  input  logic [15:0]                    credit_return,
  output logic [31:0]                    credits_in_use,

  // Fabric tag read-back for responses, when the port is idle
  input  logic                           tag_read_request,
  input  logic [5:0]                     tag_read_slot,
  output logic                           tag_read_grant,
  output logic [11:0]                    tag_read_data
);

  localparam int N = HAZARD_ENTRIES;

  function automatic logic [2*N-1:0] first_one(input logic [2*N-1:0] vector);
    logic [2*N-1:0] below;
    below = {vector[2*N-2:0], 1'b0};
    for (int shift = 1; shift < 2 * N; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return vector & ~below;
  endfunction

  // Round-robin: the first request after the last winner, wrapping
  function automatic logic [N-1:0] rotate_pick(input logic [N-1:0] request, input logic [N-1:0] after);
    logic [2*N-1:0] pick;
    pick = first_one({request, request & after});
    return pick[N-1:0] | pick[2*N-1:N];
  endfunction

  function automatic logic [5:0] encode(input logic [N-1:0] onehot);
    logic [5:0] index;
    index = '0;
    for (int i = 0; i < N; i++) begin
      index = index | ({6{onehot[i]}} & 6'(i));
    end
    return index;
  endfunction

  // Select
  logic select_valid;
  logic [N-2:0] last_grant;
  logic [N-1:0] after_last;
  logic issue_on;
  logic read_ok;
  logic write_ok;
  logic [7:0] group_ok;
  logic [7:0] group_marked;
  logic slot_ok_marked;
  logic slot_ok_other;
  logic [N-1:0] credit_ok;
  logic [N-1:0] resources_ok;
  logic [N-1:0] type_ok;
  logic [N-1:0] eligible;
  logic [N-1:0] group_open;
  logic [N-1:0] mark_candidates;
  logic mark_eligible;
  logic [N-1:0] request;

  // Mark
  logic mark_valid;
  logic mark_fresh;
  logic mark_drop;
  logic [N-2:0] last_mark;
  logic [N-1:0] after_mark;
  logic [N-1:0] mark_pick;
  logic [N-1:0] mark_onehot;
  logic [2:0] mark_group;
  logic mark_read;
  logic [2:0] marked_group;
  logic marked_read;

  // Format and credits
  logic format_go;
  logic [5:0] format_entry;
  logic [2:0] format_group;
  logic [2:0] write_gap;
  logic [7:0][3:0] credit_count;
  logic [7:0][3:0] credit_next;
  logic [7:0] below_limit;
  logic [7:0] limit_zero;

  // Read-tag port
  logic format_read;
  logic tag_enable;
  logic tag_write;
  logic [5:0] tag_address;
  // The bank group field is kept for the record and not read back
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0] tag_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // ------------------------------------------------------------ select

  // Entries after the last winner, as a log-depth prefix OR. A winner in the
  // last entry leaves no bit set, which starts the next search at entry 0.
  always_comb begin
    after_last = {last_grant, 1'b0};
    for (int shift = 1; shift < N; shift = shift * 2) begin
      after_last = after_last | (after_last << shift);
    end
  end

  always_comb begin
    after_mark = {last_mark, 1'b0};
    for (int shift = 1; shift < N; shift = shift * 2) begin
      after_mark = after_mark | (after_mark << shift);
    end
  end

  assign issue_on = link_up & cfg_issue_enable & ~select_valid & ~mark_fresh;

  // A read needs the read-tag port free in its format cycle and room in the
  // TX read queue. A write needs the TX lanes free for its WHDR and four DATA
  // flits, and leaves one RHDR between two writes while reads wait.
  assign read_ok = ~return_header_next & (read_queue_count != 2'd3);
  assign write_ok = (write_gap == 3'd0) | ((write_gap == 3'd1) & (read_queue_count == 2'd0));

  for (genvar g = 0; g < 8; g++) begin : g_group
    assign group_ok[g] = below_limit[g];
    assign group_marked[g] = mark_valid & (mark_group == 3'(g));
  end

  // A marked read keeps the last free slot for itself
  assign slot_ok_marked = slots_free_at_least[1];
  assign slot_ok_other = (mark_valid & mark_read) ? slots_free_at_least[2] : slots_free_at_least[1];

  for (genvar i = 0; i < N; i++) begin : g_eligible
    assign credit_ok[i] = group_ok[entry_group[i]] & (~group_marked[entry_group[i]] | mark_onehot[i]);
    assign resources_ok[i] = credit_ok[i] & (entry_write[i] | (mark_onehot[i] ? slot_ok_marked : slot_ok_other));
    assign type_ok[i] = entry_write[i] ? write_ok : read_ok;
    assign group_open[i] = ~limit_zero[entry_group[i]];
  end

  assign eligible = entry_ready & type_ok & resources_ok & {N{issue_on}};
  // A write still waiting for the TX lanes is marked all the same, or the
  // rotation would pass it over. A group at a limit of 0 gets no mark, since
  // the mark would keep every other group's entries from the rotation.
  assign mark_candidates = entry_ready & ~resources_ok & group_open & {N{issue_on & ~mark_valid}};
  assign mark_eligible = |(eligible & mark_onehot);
  assign request = mark_eligible ? mark_onehot : eligible;
  assign grant = rotate_pick(request, after_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      format_select <= '0;
      last_grant <= '0;
    end else begin
      select_valid <= |eligible;
      format_select <= grant;
      if (|eligible) begin
        last_grant <= grant[N-2:0];
      end
    end
  end

  // Mark register. Its group and opcode are read from the entry in the cycle
  // after the mark is set, and select pauses for that cycle. A mark whose
  // group's limit is lowered to 0 is dropped.
  assign mark_pick = rotate_pick(mark_candidates, after_mark);
  assign mark_drop = mark_valid & ~mark_fresh & limit_zero[mark_group];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_valid <= 1'b0;
      mark_fresh <= 1'b0;
      mark_onehot <= '0;
      last_mark <= '0;
    end else if (~link_up) begin
      mark_valid <= 1'b0;
      mark_fresh <= 1'b0;
      mark_onehot <= '0;
    end else if (mark_valid) begin
      mark_fresh <= 1'b0;
      if (mark_eligible | mark_drop) begin
        mark_valid <= 1'b0;
        mark_onehot <= '0;
      end
    end else if (|mark_candidates) begin
      mark_valid <= 1'b1;
      mark_fresh <= 1'b1;
      mark_onehot <= mark_pick;
      last_mark <= mark_pick[N-2:0];
    end
  end

  always_comb begin
    marked_group = '0;
    marked_read = 1'b0;
    for (int i = 0; i < N; i++) begin
      marked_group = marked_group | ({3{mark_onehot[i]}} & entry_group[i]);
      marked_read = marked_read | (mark_onehot[i] & ~entry_write[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (mark_fresh) begin
      mark_group <= marked_group;
      mark_read <= marked_read;
    end
  end

  // ------------------------------------------------------------ format

  assign format_go = select_valid & link_up;
  assign format_entry = encode(format_select);
  assign format_group = format_address[2:0];
  assign format_read = format_go & ~format_write;

  assign slot_take = format_read;
  assign header_valid = format_go;
  assign header_write = format_write;
  assign header_link_tag = format_write ? format_entry : next_slot;
  assign header_address = format_address;
  assign strobe_read_enable = format_go & format_write;
  assign strobe_read_line = format_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_gap <= '0;
    end else if (format_go & format_write) begin
      write_gap <= 3'd4;
    end else if (write_gap != 3'd0) begin
      write_gap <= write_gap - 3'd1;
    end
  end

  // Credits in use. A limit written now is compared from the next cycle on.
  for (genvar g = 0; g < 8; g++) begin : g_credits
    assign credit_next[g] = link_up
      ? credit_count[g] + {3'd0, format_go & (format_group == 3'(g))} - {2'd0, credit_return[2*g +: 2]}
      : 4'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_count[g] <= '0;
        below_limit[g] <= 1'b0;
        limit_zero[g] <= 1'b1;
      end else begin
        credit_count[g] <= credit_next[g];
        below_limit[g] <= credit_next[g] < cfg_credit_limit[4*g +: 4];
        limit_zero[g] <= cfg_credit_limit[4*g +: 4] == 4'd0;
      end
    end
  end

  assign credits_in_use = credit_count;

  // ------------------------------------------------------------ read tags

  // The return header lookup owns the port; select keeps read issues away
  // from it, and response read-back takes whatever cycle is left.
  assign tag_enable = lookup_valid | format_read | tag_read_request;
  assign tag_write = ~lookup_valid & format_read;
  assign tag_address = lookup_valid ? lookup_slot : (format_read ? next_slot : tag_read_slot);
  assign tag_read_grant = tag_read_request & ~lookup_valid & ~format_read;

  rmp_sram_1rw_64x28 u_read_tags (
    .clk          (clk),
    .chip_enable  (tag_enable),
    .write_enable (tag_write),
    .address      (tag_address),
    .write_data   ({7'd0, format_group, format_entry, format_tag}),
    .read_data    (tag_word)
  );

  assign lookup_entry = tag_word[17:12];
  assign tag_read_data = tag_word[11:0];

endmodule

`default_nettype wire
