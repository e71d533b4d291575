// Raster-order scoreboard with its west check registers and east grant register.
module tmem_order_sb
  import tmem_pkg::*;
#(
  parameter int DEPTH = SB_DEPTH
) (
  input  logic                                  clk,
  input  logic                                  rst_n,         // top reset register
  input  logic                                  ready_enable,  // second reset stage
  input  logic                                  rst_n_port,    // the rst_n port, for the east reset copy
  input  logic                                  scan_en,
  input  logic [ORDER_LANES-1:0]                ord_valid,
  output logic                                  ord_ready,
  input  logic [ORDER_LANES*POSITION_WIDTH-1:0] ord_position,
  input  logic [ORDER_LANES*SEQUENCE_WIDTH-1:0] ord_sequence,
  input  logic [ORDER_LANES*GROUP_WIDTH-1:0]    ord_group,
  input  logic [ORDER_LANES*TAG_WIDTH-1:0]      ord_tag,
  input  logic [ORDER_LANES-1:0]                ord_release_valid,
  input  logic [ORDER_LANES*ENTRY_WIDTH-1:0]    ord_release_id,
  output logic                                  ord_release_ready,
  output logic [ORDER_LANES-1:0]                grant_valid,
  output logic [ORDER_LANES*ENTRY_WIDTH-1:0]    grant_id,
  output logic [ORDER_LANES*TAG_WIDTH-1:0]      grant_tag
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam int AGE_BITS = DEPTH * (DEPTH - 1) / 2;
  localparam int SLOTS = 2 ** ENTRY_WIDTH;
  localparam int SEQUENCE_TOP = SEQUENCE_WIDTH - 1;
  localparam int COPIES = 2;                         // west register copies, one per half of the entries
  localparam int HALF = (DEPTH + 1) / 2;

  if (DEPTH < 2 || DEPTH > SLOTS) begin : g_depth_check
    $error("tmem_order_sb: DEPTH must be from 2 to %0d", SLOTS);
  end

  // Bit of the age matrix that says entry low is older than entry high (low < high)
  function automatic int age_index(input int low, input int high);
    return low * (2 * DEPTH - low - 1) / 2 + high - low - 1;
  endfunction

  // Entry sequence older than the check sequence, modulo 2^16 within a span below 2^15.
  // With equal top bits the low bits compare directly, otherwise the distance wraps.
  function automatic logic sequence_older(input logic [SEQUENCE_WIDTH-1:0] check_sequence,
                                          input logic [SEQUENCE_WIDTH-1:0] entry_sequence);
    logic [SEQUENCE_TOP:0] greater;
    logic [SEQUENCE_TOP:0] less;
    logic [SEQUENCE_TOP:0] equal;
    for (int i = 0; i < SEQUENCE_TOP; i++) begin
      greater[i] = check_sequence[i] & ~entry_sequence[i];
      less[i] = ~check_sequence[i] & entry_sequence[i];
      equal[i] = ~(check_sequence[i] ^ entry_sequence[i]);
    end
    greater[SEQUENCE_TOP] = 1'b0;
    less[SEQUENCE_TOP] = 1'b0;
    equal[SEQUENCE_TOP] = 1'b1;
    for (int width = SEQUENCE_WIDTH / 2; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        greater[i] = greater[2*i+1] | (equal[2*i+1] & greater[2*i]);
        less[i] = less[2*i+1] | (equal[2*i+1] & less[2*i]);
        equal[i] = equal[2*i+1] & equal[2*i];
      end
    end
    return (check_sequence[SEQUENCE_TOP] == entry_sequence[SEQUENCE_TOP]) ? greater[0] : less[0];
  endfunction

  // Balanced tally of set bits, {two or more, any}
  function automatic logic [1:0] tally(input logic [DEPTH-1:0] bits);
    logic [SLOTS-1:0] any;
    logic [SLOTS-1:0] many;
    any = SLOTS'(bits);
    many = '0;
    for (int width = SLOTS / 2; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        many[i] = many[2*i] | many[2*i+1] | (any[2*i] & any[2*i+1]);
        any[i] = any[2*i] | any[2*i+1];
      end
    end
    return {many[0], any[0]};
  endfunction

  function automatic logic [ENTRY_WIDTH-1:0] encode(input logic [DEPTH-1:0] onehot);
    logic [ENTRY_WIDTH-1:0] index;
    index = '0;
    for (int k = 0; k < DEPTH; k++) begin
      index = index | (onehot[k] ? ENTRY_WIDTH'(k) : '0);
    end
    return index;
  endfunction

  // WEST INPUT REGISTERS

  logic [ORDER_LANES-1:0]    check_valid_q;
  logic [ORDER_LANES-1:0]    check_accept;
  logic [POSITION_WIDTH-1:0] check_position [ORDER_LANES][COPIES];
  logic [SEQUENCE_WIDTH-1:0] check_sequence [ORDER_LANES][COPIES];
  logic [GROUP_WIDTH-1:0]    check_group [ORDER_LANES][COPIES];
  logic [TAG_WIDTH-1:0]      check_tag [ORDER_LANES][COPIES];
  logic [ORDER_LANES-1:0]    release_valid_q;
  logic [DEPTH-1:0]          release_entry [ORDER_LANES];

  assign check_accept = ord_valid & {ORDER_LANES{ord_ready}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid_q <= '0;
      release_valid_q <= '0;
    end else begin
      check_valid_q <= check_accept;
      release_valid_q <= ord_release_valid & {ORDER_LANES{ord_release_ready}};
    end
  end

  for (genvar lane = 0; lane < ORDER_LANES; lane++) begin : g_west
    logic [DEPTH-1:0] release_entry_q;

    // The id is decoded ahead of the register, because each freed entry clears a column of every row
    always_ff @(posedge clk) begin
      for (int k = 0; k < DEPTH; k++) begin
        release_entry_q[k] <= ord_release_id[lane*ENTRY_WIDTH +: ENTRY_WIDTH] == ENTRY_WIDTH'(k);
      end
    end

    assign release_entry[lane] = release_entry_q;

    // Each copy feeds the compare and the field write of one half of the entries. The copies
    // sit behind their own clock gates, so synthesis keeps them apart.
    for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
      logic                      check_clk;
      logic [POSITION_WIDTH-1:0] position_q;
      logic [SEQUENCE_WIDTH-1:0] sequence_q;
      logic [GROUP_WIDTH-1:0]    group_q;
      logic [TAG_WIDTH-1:0]      tag_q;

      tmem_clock_gate u_check_gate (
        .clk         (clk),
        .enable      (ord_valid[lane]),
        .test_enable (scan_en),
        .gated_clk   (check_clk)
      );

      always_ff @(posedge check_clk) begin
        position_q <= ord_position[lane*POSITION_WIDTH +: POSITION_WIDTH];
        sequence_q <= ord_sequence[lane*SEQUENCE_WIDTH +: SEQUENCE_WIDTH];
        group_q <= ord_group[lane*GROUP_WIDTH +: GROUP_WIDTH];
        tag_q <= ord_tag[lane*TAG_WIDTH +: TAG_WIDTH];
      end

      assign check_position[lane][copy] = position_q;
      assign check_sequence[lane][copy] = sequence_q;
      assign check_group[lane][copy] = group_q;
      assign check_tag[lane][copy] = tag_q;
    end
  end

  // ENTRY STATE

  logic [DEPTH-1:0]                valid_q;
  logic [DEPTH-1:0]                granted_q;
  logic [DEPTH-1:0]                depend_q [DEPTH];   // row k: entries that entry k waits for
  logic [AGE_BITS-1:0]             age_q;
  logic [DEPTH-1:0][TAG_WIDTH-1:0] entry_tag;

  // RELEASES

  logic [ORDER_LANES-1:0] release_hit;
  logic [1:0]             freed_count;
  logic [DEPTH-1:0]       freed;

  // A granted entry is always valid, so the granted flag alone qualifies a release. An id at or
  // above the depth decodes to no entry and frees nothing.
  assign release_hit[0] = release_valid_q[0] & (|(granted_q & release_entry[0]));
  assign release_hit[1] = release_valid_q[1] & (|(granted_q & release_entry[1]))
                        & ~(release_valid_q[0] & (|(release_entry[0] & release_entry[1])));
  assign freed_count = {1'b0, release_hit[0]} + {1'b0, release_hit[1]};

  assign freed = granted_q & (({DEPTH{release_valid_q[0]}} & release_entry[0])
                            | ({DEPTH{release_valid_q[1]}} & release_entry[1]));

  // ALLOCATION

  logic [DEPTH-1:0] valid_next;
  logic [DEPTH-1:0] first_free;
  logic [DEPTH-1:0] second_free;
  logic [DEPTH-1:0] first_free_next;
  logic [DEPTH-1:0] second_free_next;
  logic [DEPTH-1:0] allocate [ORDER_LANES];
  logic [DEPTH-1:0] allocate_any;

  // The two lowest free entries are found from the next valid flags and registered, so the
  // search is off the compare cycle. They always equal the lowest free entries of valid_q.
  for (genvar k = 0; k < DEPTH; k++) begin : g_free
    logic [1:0] free_below;

    assign free_below = tally(~valid_next & ~({DEPTH{1'b1}} << k));
    assign first_free_next[k] = ~valid_next[k] & ~free_below[0];
    assign second_free_next[k] = ~valid_next[k] & free_below[0] & ~free_below[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_free <= DEPTH'(1);
      second_free <= DEPTH'(2);
    end else begin
      first_free <= first_free_next;
      second_free <= second_free_next;
    end
  end

  assign allocate[0] = check_valid_q[0] ? first_free : '0;
  assign allocate[1] = check_valid_q[1] ? (check_valid_q[0] ? second_free : first_free) : '0;
  assign allocate_any = allocate[0] | allocate[1];

  // ENTRY FIELDS AND MATCH

  logic [DEPTH-1:0] entry_match [ORDER_LANES];

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    localparam int COPY = (k < HALF) ? 0 : 1;

    logic                      write_clk;
    logic [POSITION_WIDTH-1:0] position_q;
    logic [SEQUENCE_WIDTH-1:0] sequence_q;
    logic [GROUP_WIDTH-1:0]    group_q;
    logic [TAG_WIDTH-1:0]      tag_q;

    tmem_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (allocate_any[k]),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    // Lane 1 only writes an entry that lane 0 did not take
    always_ff @(posedge write_clk) begin
      if (allocate[1][k]) begin
        position_q <= check_position[1][COPY];
        sequence_q <= check_sequence[1][COPY];
        group_q <= check_group[1][COPY];
        tag_q <= check_tag[1][COPY];
      end else begin
        position_q <= check_position[0][COPY];
        sequence_q <= check_sequence[0][COPY];
        group_q <= check_group[0][COPY];
        tag_q <= check_tag[0][COPY];
      end
    end

    for (genvar lane = 0; lane < ORDER_LANES; lane++) begin : g_compare
      assign entry_match[lane][k] = valid_q[k]
                                  & ~freed[k]
                                  & (position_q == check_position[lane][COPY])
                                  & (group_q == check_group[lane][COPY])
                                  & sequence_older(check_sequence[lane][COPY], sequence_q);
    end

    assign entry_tag[k] = tag_q;
  end

  // Checks of one cycle against each other
  logic [ORDER_LANES-1:0] lane_after_other;

  for (genvar lane = 0; lane < ORDER_LANES; lane++) begin : g_pair
    assign lane_after_other[lane] = check_valid_q[1-lane]
                                  & (check_position[lane][0] == check_position[1-lane][0])
                                  & (check_group[lane][0] == check_group[1-lane][0])
                                  & sequence_older(check_sequence[lane][0], check_sequence[1-lane][0]);
  end

  // DEPENDENCY ROWS

  logic [DEPTH-1:0]       new_row [ORDER_LANES];
  logic [ORDER_LANES-1:0] new_row_empty;
  logic [DEPTH-1:0]       depend_next [DEPTH];
  logic [DEPTH-1:0]       row_empty_next;
  logic [DEPTH-1:0]       row_empty_q;

  // Mask with this cycle's releases, because the column clear cannot reach a row written now.
  // A lane's row is only written when that lane allocates, and lane_after_other already holds
  // the other lane's valid, so the other lane's entry is taken straight from the free registers.
  always_comb begin
    new_row[0] = entry_match[0] | (lane_after_other[0] ? second_free : '0);
    new_row[1] = entry_match[1] | (lane_after_other[1] ? first_free : '0);
    for (int lane = 0; lane < ORDER_LANES; lane++) begin
      new_row_empty[lane] = ~(|new_row[lane]);
    end
    for (int k = 0; k < DEPTH; k++) begin
      if (allocate[0][k]) begin
        depend_next[k] = new_row[0];
        row_empty_next[k] = new_row_empty[0];
      end else if (allocate[1][k]) begin
        depend_next[k] = new_row[1];
        row_empty_next[k] = new_row_empty[1];
      end else begin
        depend_next[k] = depend_q[k] & ~freed;
        row_empty_next[k] = ~(|(depend_q[k] & ~freed & ~(DEPTH'(1) << k)));
      end
      depend_next[k][k] = 1'b0;
    end
  end

  // The rows and the age matrix of a free entry are never read and are written in full at
  // allocation, so they carry no reset.
  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      depend_q[k] <= depend_next[k];
    end
    row_empty_q <= row_empty_next;
  end

  // AGE MATRIX

  logic [AGE_BITS-1:0] age_next;

  // Allocation takes the lowest free entries with lane 0 first, so a pair allocated together
  // always has lane 0 in the lower entry.
  always_comb begin
    for (int low = 0; low < DEPTH; low++) begin
      for (int high = 0; high < DEPTH; high++) begin
        if (high > low) begin
          age_next[age_index(low, high)] = allocate_any[high]
                                         | (age_q[age_index(low, high)] & ~allocate_any[low]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    age_q <= age_next;
  end

  // GRANT PICK

  logic [DEPTH-1:0] grantable;
  logic [DEPTH-1:0] pick_first;
  logic [DEPTH-1:0] pick_second;

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      grantable[k] = valid_q[k] & ~granted_q[k] & row_empty_q[k];
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_pick
    logic [DEPTH-1:0] older_grantable;
    logic [1:0]       older_count;

    always_comb begin
      for (int j = 0; j < DEPTH; j++) begin
        if (j < k) begin
          older_grantable[j] = grantable[j] & age_q[age_index(j, k)];
        end else if (j > k) begin
          older_grantable[j] = grantable[j] & ~age_q[age_index(k, j)];
        end else begin
          older_grantable[j] = 1'b0;
        end
      end
    end

    assign older_count = tally(older_grantable);
    assign pick_first[k] = grantable[k] & ~older_count[0];
    assign pick_second[k] = grantable[k] & older_count[0] & ~older_count[1];
  end

  // ENTRY FLAGS

  assign valid_next = (valid_q & ~freed) | allocate_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      granted_q <= '0;
    end else begin
      valid_q <= valid_next;
      granted_q <= (granted_q | pick_first | pick_second) & ~freed;
    end
  end

  // UNRESERVED COUNT AND READY

  logic [COUNT_WIDTH-1:0] count_q;
  logic [COUNT_WIDTH-1:0] count_released;
  logic [COUNT_WIDTH-1:0] count_next;
  logic                   ready_q;

  // The accept bits come late from the port, so they only select between precomputed counts.
  always_comb begin
    count_released = count_q + COUNT_WIDTH'(freed_count);
    case (check_accept)
      2'b00: count_next = count_released;
      2'b11: count_next = count_released - COUNT_WIDTH'(2);
      default: count_next = count_released - COUNT_WIDTH'(1);
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= COUNT_WIDTH'(DEPTH);
      ready_q <= 1'b0;
    end else begin
      count_q <= count_next;
      ready_q <= count_next >= COUNT_WIDTH'(2);
    end
  end

  assign ord_ready = ready_q & rst_n & ready_enable;
  assign ord_release_ready = rst_n & ready_enable;

  // SCOREBOARD GRANT REGISTER

  logic [ORDER_LANES-1:0] grant_valid_q;
  logic [ENTRY_WIDTH-1:0] grant_id_q [ORDER_LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid_q <= '0;
    end else begin
      grant_valid_q <= {|pick_second, |pick_first};
    end
  end

  always_ff @(posedge clk) begin
    grant_id_q[0] <= encode(pick_first);
    grant_id_q[1] <= encode(pick_second);
  end

  // The tag is read by id in the cycle after the pick, on the way east, to keep it off the pick.
  // The granted entry still holds it then: an entry stays valid until the edge after its release,
  // and its fields are written again only when it is allocated after that.
  logic [TAG_WIDTH-1:0] grant_tag_read [ORDER_LANES];

  always_comb begin
    for (int lane = 0; lane < ORDER_LANES; lane++) begin
      grant_tag_read[lane] = '0;
      for (int k = 0; k < DEPTH; k++) begin
        grant_tag_read[lane] = grant_tag_read[lane] | (entry_tag[k] & {TAG_WIDTH{grant_id_q[lane] == ENTRY_WIDTH'(k)}});
      end
    end
  end

  // EAST RESET COPY
  // The east outputs fall in the first cycle of reset, gated by the top reset register. Gated from
  // rst_q at the west edge, that path crossed the die and missed setup by 36.5 ps after the first
  // clock tree, so this module keeps its own copy of the register, sampled from the same rst_n
  // port on the same edge, which the placer puts beside the outputs. Being in another module,
  // synthesis does not merge it back into rst_q.
  logic output_enable;

  always_ff @(posedge clk) begin
    output_enable <= rst_n_port;
  end

  // EAST GRANT REGISTER

  logic [ORDER_LANES-1:0] east_valid_q;
  logic [ENTRY_WIDTH-1:0] east_id_q [ORDER_LANES];
  logic [TAG_WIDTH-1:0]   east_tag_q [ORDER_LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_valid_q <= '0;
    end else begin
      east_valid_q <= grant_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < ORDER_LANES; lane++) begin
      east_id_q[lane] <= grant_id_q[lane];
      east_tag_q[lane] <= grant_tag_read[lane];
    end
  end

  assign grant_valid = east_valid_q & {ORDER_LANES{output_enable}};

  for (genvar lane = 0; lane < ORDER_LANES; lane++) begin : g_east
    assign grant_id[lane*ENTRY_WIDTH +: ENTRY_WIDTH] = east_id_q[lane];
    assign grant_tag[lane*TAG_WIDTH +: TAG_WIDTH] = east_tag_q[lane];
  end

  // CHECKS

`ifndef SYNTHESIS
  // The checks start only once a reset has acted, because gate-level runs begin from random state.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      for (int lane = 0; lane < ORDER_LANES; lane++) begin
        assert (!check_valid_q[lane] || (|allocate[lane]))
          else $error("check on lane %0d found no free entry", lane);
      end
      assert ((granted_q & ~valid_q) == '0)
        else $error("granted entry is not valid");
      assert (count_q <= COUNT_WIDTH'(DEPTH))
        else $error("unreserved count above depth");
      for (int k = 0; k < DEPTH; k++) begin
        assert (!valid_q[k] || (row_empty_q[k] == ~(|depend_q[k])))
          else $error("row empty flag of entry %0d disagrees with its row", k);
      end
    end
  end
`endif

endmodule
