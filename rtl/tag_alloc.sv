// Command tag allocator. A search tree over the 512-bit in-use vector keeps,
// for each range of tags, the lowest, second-lowest and highest free tag and
// the free count saturated at three, in two registered stages (32-tag groups,
// then the 16 groups). A take makes both stages stale, so the free flags stay
// low until the search has run again on the updated vector, three cycles.
module tag_alloc (
  input  logic       clk,
  input  logic       reset,
  output logic       one_free,
  output logic       three_free,
  output logic [8:0] data_tag,
  output logic [8:0] p_tag,
  output logic [8:0] q_tag,
  input  logic       take_one,
  input  logic       take_three,
  input  logic       release_valid,
  input  logic [8:0] release_tag,
  input  logic [8:0] check_tag,
  output logic       check_in_use
);

  localparam int unsigned GROUPS = 16;
  localparam int unsigned GROUP_SIZE = 32;

  typedef struct packed {
    logic [1:0] count;
    logic [8:0] lowest;
    logic [8:0] second;
    logic [8:0] highest;
  } search_t;

  logic [511:0] in_use;
  logic         take;
  logic         take_one_held;
  logic         take_three_held;
  logic [8:0]   data_tag_held;
  logic [8:0]   p_tag_held;
  logic [8:0]   q_tag_held;

  assign take = take_one || take_three;
  assign check_in_use = in_use[check_tag];

  // Take, held for a cycle
  // The take comes late in the cycle from the I1 stall, so it is registered
  // with its tags before it is decoded into the 512-bit vector. Takes are at
  // least four cycles apart, and the free flags stay low until the search
  // has seen the held take.
  always_ff @(posedge clk) begin
    if (reset) begin
      take_one_held <= 1'b0;
      take_three_held <= 1'b0;
    end else begin
      take_one_held <= take_one;
      take_three_held <= take_three;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      data_tag_held <= data_tag;
      p_tag_held <= p_tag;
      q_tag_held <= q_tag;
    end
  end

  // In-use vector
  logic [511:0] taken;
  logic [511:0] released;

  always_comb begin
    taken = '0;
    if (take_one_held || take_three_held)
      taken[data_tag_held] = 1'b1;
    if (take_three_held) begin
      taken[p_tag_held] = 1'b1;
      taken[q_tag_held] = 1'b1;
    end
    released = '0;
    if (release_valid)
      released[release_tag] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset)
      in_use <= '0;
    else
      in_use <= (in_use | taken) & ~released;
  end

  // Group search
  search_t group_result [GROUPS];
  logic    search_fresh;

  always_ff @(posedge clk) begin
    if (reset)
      search_fresh <= 1'b0;
    else
      search_fresh <= !take && !take_one_held && !take_three_held;
  end

  // Each tree is a flat array: the leaves first, then node N + k merging
  // nodes 2k and 2k + 1, so the last node is the root.
  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    always_ff @(posedge clk) begin
      search_t node [2 * GROUP_SIZE - 1];
      for (int i = 0; i < GROUP_SIZE; i++)
        node[i] = leaf(!in_use[GROUP_SIZE * g + i], 9'(GROUP_SIZE * g + i));
      for (int k = 0; k < GROUP_SIZE - 1; k++)
        node[GROUP_SIZE + k] = merge(node[2 * k], node[2 * k + 1]);
      group_result[g] <= node[2 * GROUP_SIZE - 2];
    end
  end

  // Overall pick
  search_t total;

  always_comb begin
    search_t node [2 * GROUPS - 1];
    for (int g = 0; g < GROUPS; g++)
      node[g] = group_result[g];
    for (int k = 0; k < GROUPS - 1; k++)
      node[GROUPS + k] = merge(node[2 * k], node[2 * k + 1]);
    total = node[2 * GROUPS - 2];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      one_free <= 1'b0;
      three_free <= 1'b0;
      data_tag <= 9'd0;
      p_tag <= 9'd0;
      q_tag <= 9'd0;
    end else begin
      one_free <= search_fresh && !take && total.count != 2'd0;
      three_free <= search_fresh && !take && total.count == 2'd3;
      data_tag <= total.lowest;
      p_tag <= total.second;
      q_tag <= total.highest;
    end
  end

  // Checks
  // The checks start after the first reset, because a random start can hold any state before it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert (!(take_one && take_three));
      assert (!(take_one && !one_free));
      assert (!(take_three && !three_free));
    end
  end

  function automatic search_t leaf(input logic free, input logic [8:0] tag);
    leaf.count = {1'b0, free};
    leaf.lowest = tag;
    leaf.second = tag;
    leaf.highest = tag;
  endfunction

  // Tag ranges merge with the lower range on the left
  function automatic search_t merge(input search_t low, input search_t high);
    merge.count = 3'(low.count) + 3'(high.count) > 3'd3 ? 2'd3 : low.count + high.count;
    merge.lowest = low.count != 2'd0 ? low.lowest : high.lowest;
    if (low.count[1])
      merge.second = low.second;
    else if (low.count[0])
      merge.second = high.lowest;
    else
      merge.second = high.second;
    merge.highest = high.count != 2'd0 ? high.highest : low.highest;
  endfunction

endmodule
