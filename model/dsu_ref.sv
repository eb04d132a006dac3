package dsu_ref;

  // TILE STATE

  // Samples are indexed 16q + i, quadrant q and sample i of the quadrant, as
  // in the two-value mask. Per-sample depth is meaningful only once the depth
  // cache owns the tile; until then the plane is the stored depth.
  typedef struct packed {
    logic              owned;
    logic [23:0]       z0;
    logic [19:0]       dzdx;
    logic [19:0]       dzdy;
    logic [63:0][7:0]  stencil;
    logic [63:0][23:0] depth;
  } tile_t;

  typedef struct packed {
    logic [3:0][127:0] raw;
    logic [127:0]      mask_word;
    logic [63:0]       tag_word;
  } tile_words_t;

  localparam logic [23:0] DEPTH_MAX = 24'hFFFFFF;

  // CYCLE FIGURES

  // Entries of each partition's input queue and of its collector buffer,
  // and so the credits that blk_credit and res_credit give after reset.
  localparam int CREDITS = 5;
  localparam int SKID_ENTRIES = 2;        // input skid buffer

  // Accepting edge to result taken, no miss and no other traffic, for a block
  // that reaches P0 on an even cycle; one more on an odd cycle. The outer
  // partitions' blocks and results pass a spine stage each way, and every
  // result passes the result stage on its way to the east edge.
  localparam int OUTER_LATENCY = 16;
  localparam int INNER_LATENCY = 14;
  localparam int LATENCY_LIMIT = 17;

  // rst_n released at the pin to l2_link_active high: the tag walk of 256
  // words, the reset pipeline and the ready copy in the outer partitions'
  // stage.
  localparam int READY_CYCLES_MIN = 256;
  localparam int READY_CYCLES_MAX = 280;

  function automatic logic outer_partition(int partition);
    /* verilator no_inline_task */
    return partition == 0 || partition == 4 || partition == 3 || partition == 7;
  endfunction

  // BLOCK FIELDS

  function automatic logic [23:0] block_depth(logic [447:0] block, int i);
    /* verilator no_inline_task */
    return block[24 * i +: 24];
  endfunction

  function automatic logic [15:0] block_coverage(logic [447:0] block);
    /* verilator no_inline_task */
    return block[399:384];
  endfunction

  function automatic logic [19:0] block_tile(logic [447:0] block);
    /* verilator no_inline_task */
    return block[419:400];
  endfunction

  function automatic logic [1:0] block_quad(logic [447:0] block);
    /* verilator no_inline_task */
    return block[421:420];
  endfunction

  function automatic logic block_facing(logic [447:0] block);
    /* verilator no_inline_task */
    return block[422];
  endfunction

  function automatic logic [2:0] block_slot(logic [447:0] block);
    /* verilator no_inline_task */
    return block[425:423];
  endfunction

  function automatic logic [15:0] block_tag(logic [447:0] block);
    /* verilator no_inline_task */
    return block[441:426];
  endfunction

  function automatic logic [447:0] make_block(logic [19:0] tile, logic [1:0] quad, logic facing, logic [2:0] slot,
                                              logic [15:0] coverage, logic [15:0][23:0] depths, logic [15:0] tag);
    /* verilator no_inline_task */
    logic [447:0] block;
    block = '0;
    block[383:0] = depths;
    block[399:384] = coverage;
    block[419:400] = tile;
    block[421:420] = quad;
    block[422] = facing;
    block[425:423] = slot;
    block[441:426] = tag;
    return block;
  endfunction

  // DRAW STATE

  // Resolved state of one face: [0] depth test, [3:1] depth function,
  // [4] depth write, [5] stencil test, [8:6] stencil function, [16:9] ref,
  // [24:17] read mask, [32:25] write mask, [35:33] sfail, [38:36] zfail,
  // [41:39] zpass.
  typedef struct packed {
    logic [31:0] depth_reg;
    logic [31:0] front;
    logic [31:0] front_ops;
    logic [31:0] back;
    logic [31:0] back_ops;
  } slot_t;

  function automatic logic [41:0] resolve(slot_t slot, logic facing);
    /* verilator no_inline_task */
    logic [31:0] face;
    logic [31:0] ops;
    logic [41:0] state;
    face = facing ? slot.back : slot.front;
    ops = facing ? slot.back_ops : slot.front_ops;
    state[5:0] = slot.depth_reg[5:0];
    state[8:6] = face[26:24];
    state[16:9] = face[7:0];
    state[24:17] = face[15:8];
    state[32:25] = face[23:16];
    state[35:33] = ops[2:0];
    state[38:36] = ops[5:3];
    state[41:39] = ops[8:6];
    return state;
  endfunction

  // PROCESSING RULES

  function automatic logic [23:0] plane_at(logic [23:0] z0, logic [19:0] dzdx, logic [19:0] dzdy, int x, int y);
    /* verilator no_inline_task */
    longint value;
    value = longint'(z0) + longint'(x) * longint'($signed(dzdx)) + longint'(y) * longint'($signed(dzdy));
    if (value < 0)
      value = 0;
    if (value > longint'(DEPTH_MAX))
      value = longint'(DEPTH_MAX);
    return value[23:0];
  endfunction

  function automatic int sample_x(int index);
    /* verilator no_inline_task */
    return 4 * ((index / 16) % 2) + (index % 4);
  endfunction

  function automatic int sample_y(int index);
    /* verilator no_inline_task */
    return 4 * ((index / 16) / 2) + ((index % 16) / 4);
  endfunction

  function automatic logic [23:0] stored_depth(tile_t tile, int index);
    /* verilator no_inline_task */
    if (tile.owned)
      return tile.depth[index];
    return plane_at(tile.z0, tile.dzdx, tile.dzdy, sample_x(index), sample_y(index));
  endfunction

  function automatic logic compare(logic [2:0] func, longint a, longint b);
    /* verilator no_inline_task */
    case (func)
      3'd0: return 1'b0;
      3'd1: return a < b;
      3'd2: return a == b;
      3'd3: return a <= b;
      3'd4: return a > b;
      3'd5: return a != b;
      3'd6: return a >= b;
      default: return 1'b1;
    endcase
  endfunction

  function automatic logic [7:0] stencil_op(logic [2:0] op, logic [7:0] value, logic [7:0] ref_value);
    /* verilator no_inline_task */
    case (op)
      3'd0: return value;
      3'd1: return 8'd0;
      3'd2: return ref_value;
      3'd3: return (value == 8'hFF) ? value : value + 8'd1;
      3'd4: return (value == 8'h00) ? value : value - 8'd1;
      3'd5: return ~value;
      3'd6: return value + 8'd1;
      default: return value - 8'd1;
    endcase
  endfunction

  // One block against its tile. A tile owned by the depth cache is resolved
  // there with its per-sample depths; the result is then forwarded with a
  // zero mask, and the tile state still follows the block.
  function automatic void process(inout tile_t tile, input logic [447:0] block, input logic [41:0] state,
                                  output logic [15:0] mask, output logic forwarded);
    /* verilator no_inline_task */
    logic [15:0] pass;
    logic [15:0] written;
    logic [1:0] quad;
    logic [7:0] ref_value;
    logic [7:0] read_mask;
    logic [7:0] write_mask;
    logic nonplanar;
    tile_t previous;

    previous = tile;
    quad = block_quad(block);
    ref_value = state[16:9];
    read_mask = state[24:17];
    write_mask = state[32:25];
    pass = '0;
    written = '0;

    for (int i = 0; i < 16; i++) begin
      int index;
      logic [7:0] value;
      logic [23:0] depth;
      logic stencil_pass;
      logic depth_pass;
      logic [2:0] op;
      index = 16 * quad + i;
      value = previous.stencil[index];
      depth = block_depth(block, i);
      if (block[384 + i]) begin
        stencil_pass = !state[5] || compare(state[8:6], ref_value & read_mask, value & read_mask);
        depth_pass = !state[0] || compare(state[3:1], depth, stored_depth(previous, index));
        if (!stencil_pass)
          op = state[35:33];
        else if (!depth_pass)
          op = state[38:36];
        else
          op = state[41:39];
        if (state[5])
          tile.stencil[index] = (value & ~write_mask) | (stencil_op(op, value, ref_value) & write_mask);
        pass[i] = stencil_pass && depth_pass;
        written[i] = pass[i] && state[4];
      end
    end

    nonplanar = 1'b0;
    for (int i = 0; i < 16; i++)
      if (written[i] && block_depth(block, i) != stored_depth(previous, 16 * quad + i))
        nonplanar = 1'b1;

    if (previous.owned) begin
      for (int i = 0; i < 16; i++)
        if (written[i])
          tile.depth[16 * quad + i] = block_depth(block, i);
      mask = '0;
      forwarded = 1'b1;
      return;
    end

    if (nonplanar) begin
      tile.owned = 1'b1;
      for (int index = 0; index < 64; index++)
        tile.depth[index] = stored_depth(previous, index);
      for (int i = 0; i < 16; i++)
        if (written[i])
          tile.depth[16 * quad + i] = block_depth(block, i);
    end
    mask = pass;
    forwarded = 1'b0;
  endfunction

  // Depth write mask of a block: covered samples that pass both tests with
  // depth writes enabled. This is the mask that a spill carries.
  function automatic logic [15:0] written_mask(tile_t tile, logic [447:0] block, logic [41:0] state);
    /* verilator no_inline_task */
    tile_t copy;
    logic [15:0] mask;
    logic forwarded;
    copy = tile;
    copy.owned = 1'b0;
    process(copy, block, state, mask, forwarded);
    return state[4] ? mask : 16'h0000;
  endfunction

  // TILE WORDS

  function automatic tile_t default_tile();
    /* verilator no_inline_task */
    tile_t tile;
    tile = '0;
    tile.z0 = DEPTH_MAX;
    for (int index = 0; index < 64; index++)
      tile.depth[index] = DEPTH_MAX;
    return tile;
  endfunction

  function automatic logic [63:0] tag_word(logic [19:0] tile_address, logic owner, logic [1:0] encoding,
                                           logic [7:0] value_a, logic [7:0] value_b, logic [7:0] classes);
    /* verilator no_inline_task */
    logic [63:0] word;
    word = '0;
    word[0] = 1'b1;
    word[1] = 1'b1;
    word[2] = owner;
    word[11:3] = tile_address[19:11];
    word[13:12] = encoding;
    word[21:14] = value_a;
    word[29:22] = value_b;
    word[44:37] = classes;
    return word;
  endfunction

  // Stencil state as the decoder reads it. Returns the empty string for a
  // legal word set, otherwise the reason.
  function automatic string decode(tile_words_t words, output tile_t tile);
    /* verilator no_inline_task */
    logic [63:0] tag;
    logic [1:0] encoding;
    logic [7:0] value_a;
    logic [7:0] value_b;
    logic [63:0] mask;
    logic has_raw;
    tile = default_tile();
    tag = words.tag_word;
    tile.owned = tag[2];
    if (tile.owned)
      return "";
    encoding = tag[13:12];
    value_a = tag[21:14];
    value_b = tag[29:22];
    mask = words.mask_word[63:0];
    tile.z0 = words.mask_word[87:64];
    tile.dzdx = words.mask_word[107:88];
    tile.dzdy = words.mask_word[127:108];
    if (encoding == 2'd3)
      return "encoding 3";
    has_raw = 1'b0;
    for (int q = 0; q < 4; q++) begin
      logic [1:0] quad_class;
      quad_class = (encoding == 2'd2) ? tag[37 + 2 * q +: 2] : 2'd2;
      if (encoding == 2'd0)
        quad_class = 2'd0;
      if (quad_class == 2'd3)
        has_raw = 1'b1;
      for (int i = 0; i < 16; i++) begin
        case (quad_class)
          2'd0: tile.stencil[16 * q + i] = value_a;
          2'd1: tile.stencil[16 * q + i] = value_b;
          2'd2: tile.stencil[16 * q + i] = mask[16 * q + i] ? value_b : value_a;
          default: tile.stencil[16 * q + i] = words.raw[q][8 * i +: 8];
        endcase
      end
    end
    if (encoding == 2'd2 && !has_raw)
      return "raw encoding with no class-3 quadrant";
    return "";
  endfunction

  // Canonical words for a stencil state, used to seed L2.
  function automatic tile_words_t encode(logic [19:0] tile_address, tile_t tile);
    /* verilator no_inline_task */
    tile_words_t words;
    logic [7:0] value_a;
    logic [7:0] value_b;
    logic [1:0] encoding;
    logic [7:0] classes;
    logic [63:0] mask;
    int distinct;

    words = '0;
    value_a = tile.stencil[0];
    value_b = value_a;
    for (int index = 63; index >= 0; index--)
      if (tile.stencil[index] != value_a)
        value_b = tile.stencil[index];
    distinct = (value_b == value_a) ? 1 : 2;
    for (int index = 0; index < 64; index++)
      if (tile.stencil[index] != value_a && tile.stencil[index] != value_b)
        distinct = 3;

    mask = '0;
    classes = '0;
    for (int q = 0; q < 4; q++) begin
      logic all_a;
      logic all_b;
      logic other;
      all_a = 1'b1;
      all_b = 1'b1;
      other = 1'b0;
      for (int i = 0; i < 16; i++) begin
        logic [7:0] value;
        value = tile.stencil[16 * q + i];
        all_a &= (value == value_a);
        all_b &= (value == value_b);
        other |= (value != value_a && value != value_b);
        mask[16 * q + i] = (value == value_b) && (value != value_a);
        words.raw[q][8 * i +: 8] = value;
      end
      classes[2 * q +: 2] = other ? 2'd3 : all_a ? 2'd0 : all_b ? 2'd1 : 2'd2;
    end

    encoding = (distinct == 1) ? 2'd0 : (distinct == 2) ? 2'd1 : 2'd2;
    if (encoding != 2'd2) begin
      classes = '0;
      words.raw = '0;
    end
    if (encoding == 2'd0)
      mask = '0;
    words.tag_word = tag_word(tile_address, tile.owned, encoding, value_a, value_b, classes);
    words.mask_word = {tile.dzdy, tile.dzdx, tile.z0, mask};
    return words;
  endfunction

  function automatic logic words_raw(tile_words_t words);
    /* verilator no_inline_task */
    return words.tag_word[13:12] == 2'd2 && !words.tag_word[2];
  endfunction

  // TILE ENCODING

  // Encoding fields of the tag word with the mask, as the partition leaves
  // them after each block that it writes back.
  typedef struct packed {
    logic [1:0]  encoding;
    logic [7:0]  value_a;
    logic [7:0]  value_b;
    logic [7:0]  classes;
    logic [63:0] mask;
  } code_t;

  function automatic code_t words_code(tile_words_t words);
    /* verilator no_inline_task */
    code_t code;
    code.encoding = words.tag_word[13:12];
    code.value_a = words.tag_word[21:14];
    code.value_b = words.tag_word[29:22];
    code.classes = (code.encoding == 2'd2) ? words.tag_word[44:37] : 8'd0;
    code.mask = words.mask_word[63:0];
    return code;
  endfunction

  // Re-encoding after a block of quadrant quad, from the tile's new values.
  // A constant tile takes as B the first new value of the quadrant, by sample
  // index, that differs from A.
  function automatic code_t reencode(code_t code, tile_t tile, logic [1:0] quad);
    /* verilator no_inline_task */
    code_t next;
    logic [7:0] value_a;
    logic [7:0] value_b;
    logic [7:0] classes;
    logic [15:0] own_mask;
    logic all_a;
    logic all_b;
    logic only_a_b;
    logic all_zero;
    logic all_one;
    logic any_raw;

    value_a = code.value_a;
    value_b = code.value_b;
    if (code.encoding == 2'd0) begin
      value_b = value_a;
      for (int i = 15; i >= 0; i--)
        if (tile.stencil[16 * quad + i] != value_a)
          value_b = tile.stencil[16 * quad + i];
    end

    all_a = 1'b1;
    all_b = 1'b1;
    only_a_b = 1'b1;
    for (int i = 0; i < 16; i++) begin
      logic [7:0] value;
      value = tile.stencil[16 * quad + i];
      all_a &= value == value_a;
      all_b &= value == value_b;
      only_a_b &= value == value_a || value == value_b;
      own_mask[i] = value == value_b && value != value_a;
    end

    for (int q = 0; q < 4; q++) begin
      logic [15:0] bits;
      bits = code.mask[16 * q +: 16];
      if (q == quad)
        classes[2 * q +: 2] = all_a ? 2'd0 : all_b ? 2'd1 : only_a_b ? 2'd2 : 2'd3;
      else if (code.encoding == 2'd2)
        classes[2 * q +: 2] = code.classes[2 * q +: 2];
      else if (code.encoding == 2'd1)
        classes[2 * q +: 2] = (bits == 16'h0000) ? 2'd0 : (bits == 16'hFFFF) ? 2'd1 : 2'd2;
      else
        classes[2 * q +: 2] = 2'd0;
    end

    next.mask = code.mask;
    for (int q = 0; q < 4; q++)
      if (q == quad)
        next.mask[16 * q +: 16] = own_mask;
      else if (classes[2 * q +: 2] == 2'd0)
        next.mask[16 * q +: 16] = 16'h0000;
      else if (classes[2 * q +: 2] == 2'd1)
        next.mask[16 * q +: 16] = 16'hFFFF;

    all_zero = 1'b1;
    all_one = !all_a;
    any_raw = 1'b0;
    for (int q = 0; q < 4; q++) begin
      all_zero &= classes[2 * q +: 2] == 2'd0;
      all_one &= classes[2 * q +: 2] == 2'd1;
      any_raw |= classes[2 * q +: 2] == 2'd3;
    end

    if (all_zero || all_one) begin
      next.encoding = 2'd0;
      next.value_a = all_one ? value_b : value_a;
      next.value_b = next.value_a;
      next.classes = 8'd0;
    end
    else begin
      next.encoding = any_raw ? 2'd2 : 2'd1;
      next.value_a = value_a;
      next.value_b = value_b;
      next.classes = any_raw ? classes : 8'd0;
    end
    return next;
  endfunction

  function automatic string code_difference(code_t seen, code_t expected);
    /* verilator no_inline_task */
    if (seen.encoding != expected.encoding)
      return $sformatf("encoding %0d, expected %0d", seen.encoding, expected.encoding);
    if (seen.value_a != expected.value_a || seen.value_b != expected.value_b)
      return $sformatf("A %0d B %0d, expected %0d %0d", seen.value_a, seen.value_b, expected.value_a, expected.value_b);
    if (seen.classes != expected.classes)
      return $sformatf("classes %02h, expected %02h", seen.classes, expected.classes);
    if (seen.mask != expected.mask)
      return $sformatf("mask %016h, expected %016h", seen.mask, expected.mask);
    return "";
  endfunction

  // Same stencil values and, for a tile owned here, the same plane; per-sample
  // depth for a tile that the depth cache owns.
  function automatic string difference(tile_t seen, tile_t expected);
    /* verilator no_inline_task */
    if (seen.owned != expected.owned)
      return $sformatf("owner %0d, expected %0d", seen.owned, expected.owned);
    for (int index = 0; index < 64; index++)
      if (seen.stencil[index] != expected.stencil[index])
        return $sformatf("stencil of sample %0d of quadrant %0d is %0d, expected %0d",
                         index % 16, index / 16, seen.stencil[index], expected.stencil[index]);
    if (expected.owned) begin
      for (int index = 0; index < 64; index++)
        if (seen.depth[index] != expected.depth[index])
          return $sformatf("depth of sample %0d of quadrant %0d is %06h, expected %06h",
                           index % 16, index / 16, seen.depth[index], expected.depth[index]);
    end
    else if (seen.z0 != expected.z0 || seen.dzdx != expected.dzdx || seen.dzdy != expected.dzdy)
      return $sformatf("plane %06h %05h %05h, expected %06h %05h %05h", seen.z0, seen.dzdx, seen.dzdy,
                       expected.z0, expected.dzdx, expected.dzdy);
    return "";
  endfunction

endpackage
