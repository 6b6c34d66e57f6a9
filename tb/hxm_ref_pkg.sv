// ===========================================================================
// hxm_ref_pkg.sv  Transaction-level reference model of the cluster
// ===========================================================================

package hxm_ref_pkg;

  // ---- Sizes ---------------------------------------------------------------

  localparam int LANES         = 8;
  localparam int BEATS         = (LANES + 3) / 4;
  localparam int WIDTH         = LANES * 32;
  localparam int SLICES        = 8;
  localparam int SEGMENTS      = 16;
  localparam int ENTRIES       = 512;
  localparam int CHANNELS      = 256;
  localparam int SLOTS         = 4;
  localparam int CONTRIBUTIONS = 16;
  localparam int RECORDS       = 64;
  localparam int POOL          = 1024;
  localparam int CHOICES       = 32;
  localparam int CANDIDATES    = 6;
  localparam int PENDING       = 512;

  // Edges from a remote token's source port to the merging slice's xi register
  localparam int EXCHANGE_OFFSET = 3;

  // ---- Register map and opcodes --------------------------------------------

  localparam logic [11:0] ADDRESS_GEOMETRY = 12'h040;
  localparam logic [11:0] ADDRESS_RELEASE  = 12'h041;
  localparam logic [11:0] ADDRESS_TABLE    = 12'h100;
  localparam logic [3:0]  OPCODE_WRITE     = 4'd1;
  localparam logic [3:0]  OPCODE_CLEAR     = 4'd2;

  // ---- Error kinds ---------------------------------------------------------

  localparam int ERROR_NONE        = 0;
  localparam int ERROR_DESTINATION = 1;
  localparam int ERROR_SEGMENT     = 2;
  localparam int ERROR_ADDRESS     = 3;
  localparam int ERROR_DRAINING    = 4;
  localparam int ERROR_TOKEN       = 5;

  // ---- Choice markers ------------------------------------------------------

  localparam int CHOICE_SINGLE = -1;
  localparam int CHOICE_ANY    = -2;
  localparam int SOURCE_FOLDED = -1;

  // ---- Grid ----------------------------------------------------------------

  function automatic int position_of(input int slice, input int other);
    int row;
    int column;
    int other_row;
    int other_column;
    row          = slice / 4;
    column       = slice % 4;
    other_row    = other / 4;
    other_column = other % 4;
    if (other < 0 || other >= SLICES || other == slice) begin
      return -1;
    end
    if (other_row == row) begin
      if (other_column == column - 1) begin
        return 0;
      end
      if (other_column == column + 1) begin
        return 1;
      end
      return -1;
    end
    if (other_column == column) begin
      return 2;
    end
    if (other_column == column - 1) begin
      return 3;
    end
    if (other_column == column + 1) begin
      return 4;
    end
    return -1;
  endfunction

  function automatic int neighbour_at(input int slice, input int position);
    for (int other = 0; other < SLICES; other++) begin
      if (position_of(slice, other) == position) begin
        return other;
      end
    end
    return -1;
  endfunction

  // Mask bit of a source as seen by a destination, -1 for no neighbour
  function automatic int source_bit(input int destination, input int source);
    int position;
    if (destination == source) begin
      return 0;
    end
    position = position_of(destination, source);
    if (position < 0) begin
      return -1;
    end
    return 1 + position;
  endfunction

  function automatic logic [5:0] mask_of(input int destination, input int first, input int second,
                                         input int third, input int fourth);
    logic [5:0] mask;
    int         sources [4];
    sources[0] = first;
    sources[1] = second;
    sources[2] = third;
    sources[3] = fourth;
    mask = '0;
    for (int k = 0; k < 4; k++) begin
      if (sources[k] >= 0 && source_bit(destination, sources[k]) >= 0) begin
        mask[source_bit(destination, sources[k])] = 1'b1;
      end
    end
    return mask;
  endfunction

  // ---- Arithmetic ----------------------------------------------------------

  function automatic int lane_value(input logic [WIDTH-1:0] data, input int lane);
    return int'(signed'(data[32*lane +: 32]));
  endfunction

  function automatic int saturate_add(input int first, input int second);
    longint sum;
    sum = longint'(first) + longint'(second);
    if (sum > 64'sd2147483647) begin
      return 32'sh7fffffff;
    end
    if (sum < -64'sd2147483648) begin
      return 32'sh80000000;
    end
    return int'(sum);
  endfunction

  function automatic logic [7:0] requantize(input int accumulator, input logic [31:0] entry, input bit padding);
    longint product;
    longint rounded;
    longint value;
    int     scale;
    int     shift;
    int     zero;
    scale = int'(entry[15:0]);
    shift = int'(entry[21:16]);
    zero  = int'(signed'(entry[29:22]));
    if (padding) begin
      return entry[29:22];
    end
    product = longint'(accumulator) * longint'(scale);
    if (shift == 0) begin
      rounded = product;
    end else begin
      rounded = (product + (64'sd1 <<< (shift - 1))) >>> shift;
    end
    value = rounded + longint'(zero);
    if (value > 127) begin
      value = 127;
    end
    if (value < -128) begin
      value = -128;
    end
    return value[7:0];
  endfunction

  function automatic logic [31:0] table_entry(input int scale, input int shift, input int zero);
    logic [31:0] entry;
    entry        = '0;
    entry[15:0]  = scale[15:0];
    entry[21:16] = shift[5:0];
    entry[29:22] = zero[7:0];
    return entry;
  endfunction

  // ---- Packets -------------------------------------------------------------

  function automatic logic [63:0] packet(input logic [3:0] opcode, input logic [7:0] slices,
                                         input logic [11:0] address, input logic [31:0] data);
    logic [63:0] value;
    value        = '0;
    value[31:0]  = data;
    value[43:32] = address;
    value[51:44] = slices;
    value[59:56] = opcode;
    return value;
  endfunction

  // ---- Model ---------------------------------------------------------------

  // ---- Model state ---------------------------------------------------------

  // registers and table
  logic [31:0]      segment_word   [SLICES][SEGMENTS][4];
  logic [11:0]      tensor_width   [SLICES];
  logic [11:0]      tensor_height  [SLICES];
  logic [31:0]      table_value    [SLICES][CHANNELS][CANDIDATES];
  int               table_count    [SLICES][CHANNELS];

  // table writes in flight
  int               pending_count;
  int               pending_deadline[PENDING];
  int               pending_slice  [PENDING];
  int               pending_channel[PENDING];
  logic [31:0]      pending_value  [PENDING];

  // tiles and tokens
  int               tile_base      [SLICES][SEGMENTS];
  logic [5:0]       received       [SLICES][SEGMENTS][SLOTS];
  bit               tile_invalid   [SLICES][SEGMENTS][SLOTS];
  int               tile_arrival   [SLICES][SEGMENTS][SLOTS];
  int               source_tile    [SLICES][SLICES][SEGMENTS];
  int               expect_draining[SLICES][SEGMENTS];
  int               draining_source[SLICES][SEGMENTS];
  int               expect_repeat  [SLICES][SEGMENTS];

  // contributions per entry and tile
  int               contribution_count [SLICES][SLOTS][ENTRIES];
  int               contribution_source[SLICES][SLOTS][ENTRIES][CONTRIBUTIONS];
  logic [WIDTH-1:0] contribution_data  [SLICES][SLOTS][ENTRIES][CONTRIBUTIONS];
  longint           folded_bound       [SLICES][SLOTS][ENTRIES];

  // released segments awaiting output
  int               record_head    [SLICES];
  int               record_tail    [SLICES];
  int               record_segment [SLICES][RECORDS];
  int               record_length  [SLICES][RECORDS];
  bit               record_checked [SLICES][RECORDS];
  bit               record_done    [SLICES][RECORDS];
  bit               record_timed   [SLICES][RECORDS];
  int               record_arrival [SLICES][RECORDS];
  int               record_cycle   [SLICES][RECORDS];
  logic [63:0]      record_value   [SLICES][RECORDS][ENTRIES];
  int               record_choice  [SLICES][RECORDS][ENTRIES];

  // outputs that allow several values
  int               pool_next;
  int               pool_count     [POOL];
  logic [63:0]      pool_value     [POOL][CHOICES];

  // controls and findings
  bit               timing_known;
  bit               outputs_invalid;
  int               register_deadline;
  bit               model_broken;
  string            model_message;
  int               release_total;

  // order enumeration
  int               order          [CONTRIBUTIONS];
  logic [WIDTH-1:0] option_value   [CHOICES];
  int               option_count;

  class hxm_model;

    // ---- Failure -----------------------------------------------------------

    function void broken(input string message);
      if (!model_broken) begin
        model_broken  = 1'b1;
        model_message = message;
      end
    endfunction

    // ---- Descriptor fields -------------------------------------------------

    function int segment_base(input int slice, input int segment);
      logic [31:0]      word;

      word = segment_word[slice][segment][0];
      return int'(word[8:0]);
    endfunction

    function int segment_length(input int slice, input int segment);
      logic [31:0]      word;

      word = segment_word[slice][segment][0];
      return int'(word[25:16]);
    endfunction

    function logic [5:0] segment_mask(input int slice, input int segment);
      logic [31:0]      word;

      word = segment_word[slice][segment][1];
      return word[5:0];
    endfunction

    // ---- Reset -------------------------------------------------------------

    function void clear_tiles();
      int               d;
      int               s;
      int               k;
      int               source;
      int               a;

      for (d = 0; d < SLICES; d++) begin
        for (s = 0; s < SEGMENTS; s++) begin
          tile_base[d][s]       = 0;
          expect_draining[d][s] = 0;
          draining_source[d][s] = -1;
          expect_repeat[d][s]   = 0;
          for (k = 0; k < SLOTS; k++) begin
            received[d][s][k]     = '0;
            tile_invalid[d][s][k] = 1'b0;
            tile_arrival[d][s][k] = 0;
          end
          for (source = 0; source < SLICES; source++) begin
            source_tile[source][d][s] = 0;
          end
        end
        for (k = 0; k < SLOTS; k++) begin
          for (a = 0; a < ENTRIES; a++) begin
            contribution_count[d][k][a] = 0;
          end
        end
        record_head[d] = 0;
        record_tail[d] = 0;
      end
    endfunction

    function void start();
      int               d;
      int               s;
      int               w;
      int               c;

      pending_count     = 0;
      pool_next         = 0;
      timing_known      = 1'b0;
      outputs_invalid   = 1'b0;
      register_deadline = -1;
      model_broken      = 1'b0;
      model_message = "";
      release_total = 0;
      for (d = 0; d < SLICES; d++) begin
        tensor_width[d]  = '0;
        tensor_height[d] = '0;
        for (s = 0; s < SEGMENTS; s++) begin
          for (w = 0; w < 4; w++) begin
            segment_word[d][s][w] = '0;
          end
        end
        for (c = 0; c < CHANNELS; c++) begin
          table_count[d][c] = 0;
        end
      end
      clear_tiles();
    endfunction

    // Packets still in flight become candidates: each was applied or lost.
    function void unsettle_pending();
      int               k;
      int               d;
      int               c;
      bit               seen;
      int               m;

      for (k = 0; k < pending_count; k++) begin
        d    = pending_slice[k];
        c    = pending_channel[k];
        seen = 1'b0;
        for (m = 0; m < table_count[d][c]; m++) begin
          if (table_value[d][c][m] == pending_value[k]) begin
            seen = 1'b1;
          end
        end
        if (!seen) begin
          if (table_count[d][c] >= CANDIDATES) begin
            broken("model: too many uncertain table writes");
          end else if (table_count[d][c] > 0) begin
            table_value[d][c][table_count[d][c]] = pending_value[k];
            table_count[d][c]                    = table_count[d][c] + 1;
          end
        end
      end
      pending_count = 0;
    endfunction

    function void reset_core();
      int               d;
      int               s;
      int               w;

      unsettle_pending();
      outputs_invalid   = 1'b0;
      register_deadline = -1;
      for (d = 0; d < SLICES; d++) begin
        tensor_width[d]  = '0;
        tensor_height[d] = '0;
        for (s = 0; s < SEGMENTS; s++) begin
          for (w = 0; w < 4; w++) begin
            segment_word[d][s][w] = '0;
          end
        end
      end
      clear_tiles();
    endfunction

    function void reset_fabric(input int now);
      if (register_deadline >= now) begin
        broken("bench: register write or command in flight at a fabric reset");
      end
      unsettle_pending();
    endfunction

    // ---- Configuration -----------------------------------------------------

    function void commit(input int now);
      int               kept;
      int               k;

      kept = 0;
      for (k = 0; k < pending_count; k++) begin
        if (now > pending_deadline[k]) begin
          table_value[pending_slice[k]][pending_channel[k]][0] = pending_value[k];
          table_count[pending_slice[k]][pending_channel[k]]    = 1;
        end else begin
          pending_deadline[kept] = pending_deadline[k];
          pending_slice[kept]    = pending_slice[k];
          pending_channel[kept]  = pending_channel[k];
          pending_value[kept]    = pending_value[k];
          kept                   = kept + 1;
        end
      end
      pending_count = kept;
    endfunction

    // Outputs of the tile in progress and of released tiles are not valid
    function void invalidate(input int slice, input int segment);
      int               r;

      tile_invalid[slice][segment][tile_base[slice][segment] % SLOTS] = 1'b1;
      for (r = record_head[slice]; r < record_tail[slice]; r++) begin
        if (!record_done[slice][r % RECORDS] && record_segment[slice][r % RECORDS] == segment) begin
          record_checked[slice][r % RECORDS] = 1'b0;
        end
      end
    endfunction

    // Applied at acceptance; table writes count from their deadline.
    // Returns 1 when the packet clears err_irq.
    function bit apply_packet(input logic [63:0] value, input int now, input int deadline);
      logic [3:0]       opcode;
      logic [7:0]       slices;
      logic [11:0]      address;
      logic [31:0]      data;
      int               d;

      opcode  = value[59:56];
      slices  = value[51:44];
      address = value[43:32];
      data    = value[31:0];
      if (opcode == OPCODE_CLEAR) begin
        return 1'b1;
      end
      if (opcode != OPCODE_WRITE) begin
        return 1'b0;
      end
      for (d = 0; d < SLICES; d++) begin
        if (slices[d]) begin
          if (address < 12'h040) begin
            if (segment_word[d][address[5:2]][address[1:0]] != data) begin
              register_deadline = deadline;
            end
            segment_word[d][address[5:2]][address[1:0]] = data;
          end else if (address == ADDRESS_GEOMETRY) begin
            if (tensor_width[d] != data[11:0] || tensor_height[d] != data[27:16]) begin
              register_deadline = deadline;
            end
            tensor_width[d]  = data[11:0];
            tensor_height[d] = data[27:16];
          end else if (address == ADDRESS_RELEASE) begin
            register_deadline = deadline;
            force_release(d, int'(data[3:0]), now);
          end else if (address[11:8] == 4'h1) begin
            if (pending_count >= PENDING) begin
              broken("model: too many packets in flight");
            end else begin
              pending_deadline[pending_count] = deadline;
              pending_slice[pending_count]    = d;
              pending_channel[pending_count]  = int'(address[7:0]);
              pending_value[pending_count]    = data;
              pending_count                   = pending_count + 1;
            end
          end
        end
      end
      return 1'b0;
    endfunction

    // ---- Order enumeration -------------------------------------------------

    function bit next_order(input int count);
      int               i;
      int               j;
      int               swap;

      i = count - 2;
      while (i >= 0 && order[i] >= order[i + 1]) begin
        i = i - 1;
      end
      if (i < 0) begin
        return 1'b0;
      end
      j = count - 1;
      while (order[j] <= order[i]) begin
        j = j - 1;
      end
      swap     = order[i];
      order[i] = order[j];
      order[j] = swap;
      i = i + 1;
      j = count - 1;
      while (i < j) begin
        swap     = order[i];
        order[i] = order[j];
        order[j] = swap;
        i = i + 1;
        j = j - 1;
      end
      return 1'b1;
    endfunction

    // Lane magnitude of a stored contribution, or the bound of a folded one
    function longint magnitude_of(input int slice, input int slot, input int address, input int k,
                                  input int lane);
      longint           value;

      if (contribution_source[slice][slot][address][k] == SOURCE_FOLDED) begin
        return folded_bound[slice][slot][address];
      end
      value = longint'(lane_value(contribution_data[slice][slot][address][k], lane));
      return value < 0 ? -value : value;
    endfunction

    // Contributions that cannot saturate in any order are summed into one.
    // It stays first in every order tried, so folding can refuse a correct
    // result after a saturation but never accept a wrong one.
    function bit fold(input int slice, input int slot, input int address);
      int               count;
      int               lane;
      int               k;
      longint           magnitude;
      longint           largest;
      int               total;
      logic [WIDTH-1:0] sum;

      count   = contribution_count[slice][slot][address];
      largest = 0;
      for (lane = 0; lane < LANES; lane++) begin
        magnitude = 0;
        total     = 0;
        for (k = 0; k < count; k++) begin
          magnitude = magnitude + magnitude_of(slice, slot, address, k, lane);
          total     = total + lane_value(contribution_data[slice][slot][address][k], lane);
        end
        if (magnitude > 64'sd2147483647) begin
          return 1'b0;
        end
        largest = magnitude > largest ? magnitude : largest;
        sum[32*lane +: 32] = total;
      end
      contribution_data[slice][slot][address][0]   = sum;
      contribution_source[slice][slot][address][0] = SOURCE_FOLDED;
      contribution_count[slice][slot][address]     = 1;
      folded_bound[slice][slot][address]           = largest;
      return 1'b1;
    endfunction

    // Every sum that an interleaving keeping each source's order can give
    function void sum_options(input int slice, input int slot, input int address);
      int               count;
      bit               exact;
      logic [WIDTH-1:0] sum;
      int               lane;
      longint           magnitude;
      int               k;
      int               total;
      bit               in_order;
      int               i;
      int               j;
      bit               seen;
      int               m;

      count        = contribution_count[slice][slot][address];
      option_count = 0;
      exact        = 1'b1;
      for (lane = 0; lane < LANES; lane++) begin
        magnitude = 0;
        for (k = 0; k < count; k++) begin
          magnitude = magnitude + magnitude_of(slice, slot, address, k, lane);
        end
        if (magnitude > 64'sd2147483647) begin
          exact = 1'b0;
        end
      end
      if (exact) begin
        for (lane = 0; lane < LANES; lane++) begin
          total = 0;
          for (k = 0; k < count; k++) begin
            total = total + lane_value(contribution_data[slice][slot][address][k], lane);
          end
          sum[32*lane +: 32] = total;
        end
        option_value[0] = sum;
        option_count    = 1;
        return;
      end
      if (count > 7) begin
        broken("model: too many saturating contributions to one entry");
        return;
      end
      for (k = 0; k < count; k++) begin
        order[k] = k;
      end
      do begin
        in_order = contribution_source[slice][slot][address][0] != SOURCE_FOLDED || order[0] == 0;
        for (i = 0; i < count; i++) begin
          for (j = i + 1; j < count; j++) begin
            if (contribution_source[slice][slot][address][order[i]] ==
                contribution_source[slice][slot][address][order[j]] && order[i] > order[j]) begin
              in_order = 1'b0;
            end
          end
        end
        if (in_order) begin
          for (lane = 0; lane < LANES; lane++) begin
            total = 0;
            for (k = 0; k < count; k++) begin
              total = saturate_add(total, lane_value(contribution_data[slice][slot][address][order[k]], lane));
            end
            sum[32*lane +: 32] = total;
          end
          seen = 1'b0;
          for (m = 0; m < option_count; m++) begin
            if (option_value[m] == sum) begin
              seen = 1'b1;
            end
          end
          if (!seen) begin
            if (option_count >= CHOICES) begin
              broken("model: too many possible sums");
              return;
            end
            option_value[option_count] = sum;
            option_count               = option_count + 1;
          end
        end
      end while (next_order(count));
    endfunction

    // ---- Release -----------------------------------------------------------

    function void release_tile(input int slice, input int segment, input int now);
      int               slot;
      int               base;
      int               length;
      int               channel;
      int               columns;
      int               rows;
      int               x0;
      int               y0;
      int               record;
      logic [31:0]      word1;
      logic [31:0]      word2;
      logic [31:0]      word3;
      int               n;
      int               address;
      int               column;
      int               row;
      int               entry_channel;
      int               candidates;
      logic [31:0]      values [CANDIDATES + PENDING];
      logic [63:0]      results [CHOICES];
      int               result_count;
      int               m;
      int               k;
      int               o;
      logic [63:0]      result;
      bit               seen;
      int               lane;
      int               x;
      int               y;
      bit               padding;
      int               q;

      slot    = tile_base[slice][segment] % SLOTS;
      base    = segment_base(slice, segment);
      length  = segment_length(slice, segment);
      word1   = segment_word[slice][segment][1];
      word2   = segment_word[slice][segment][2];
      word3   = segment_word[slice][segment][3];
      channel = int'(word1[15:8]);
      x0      = int'(signed'(word2[11:0]));
      y0      = int'(signed'(word2[27:16]));
      columns = word3[4:0] == 0 ? 1 : int'(word3[4:0]);
      rows    = word3[15:8] == 0 ? 1 : int'(word3[15:8]);

      if (record_tail[slice] - record_head[slice] >= RECORDS) begin
        broken($sformatf("model: more than %0d segments of slice %0d await output", RECORDS, slice));
        return;
      end
      record = record_tail[slice] % RECORDS;
      record_tail[slice]             = record_tail[slice] + 1;
      record_segment[slice][record]  = segment;
      record_length[slice][record]   = length;
      record_checked[slice][record]  = !tile_invalid[slice][segment][slot] && !outputs_invalid;
      record_done[slice][record]     = 1'b0;
      record_timed[slice][record]    = timing_known;
      record_arrival[slice][record]  = tile_arrival[slice][segment][slot];
      record_cycle[slice][record]    = now;
      release_total                  = release_total + 1;

      for (n = 0; n < length; n++) begin

        address       = base + n;
        column        = n % columns;
        row           = (n / columns) % rows;
        entry_channel = (channel + n / (columns * rows)) % CHANNELS;

        if (address >= ENTRIES) begin
          record_choice[slice][record][n] = CHOICE_ANY;
          continue;
        end

        // An entry never written reads as anything until its write lands
        candidates = table_count[slice][entry_channel];
        for (m = 0; m < candidates; m++) begin
          values[m] = table_value[slice][entry_channel][m];
        end
        for (k = 0; k < pending_count; k++) begin
          if (candidates > 0 && pending_slice[k] == slice && pending_channel[k] == entry_channel) begin
            values[candidates] = pending_value[k];
            candidates         = candidates + 1;
          end
        end

        sum_options(slice, slot, address);
        result_count = 0;
        if (candidates == 0 || option_count == 0) begin
          record_choice[slice][record][n] = CHOICE_ANY;
        end else begin
          for (m = 0; m < candidates; m++) begin
            for (o = 0; o < option_count; o++) begin
              for (lane = 0; lane < LANES; lane++) begin
                x       = x0 + column * LANES + lane;
                y       = y0 + row;
                padding = x < 0 || x >= int'(tensor_width[slice]) || y < 0 || y >= int'(tensor_height[slice]);
                result[8*lane +: 8] = requantize(lane_value(option_value[o], lane), values[m], padding);
              end
              seen = 1'b0;
              for (q = 0; q < result_count; q++) begin
                if (results[q] == result) begin
                  seen = 1'b1;
                end
              end
              if (!seen && result_count < CHOICES) begin
                results[result_count] = result;
                result_count          = result_count + 1;
              end else if (!seen) begin
                broken("model: too many possible outputs for one entry");
              end
            end
          end
          record_value[slice][record][n] = results[0];
          if (result_count == 1) begin
            record_choice[slice][record][n] = CHOICE_SINGLE;
          end else begin
            record_choice[slice][record][n] = pool_next % POOL;
            pool_count[pool_next % POOL]    = result_count;
            for (q = 0; q < result_count; q++) begin
              pool_value[pool_next % POOL][q] = results[q];
            end
            pool_next = pool_next + 1;
          end
        end
        contribution_count[slice][slot][address] = 0;
      end

      received[slice][segment][slot]     = '0;
      tile_invalid[slice][segment][slot] = 1'b0;
      tile_arrival[slice][segment][slot] = 0;
      tile_base[slice][segment]          = tile_base[slice][segment] + 1;
    endfunction

    function void try_release(input int slice, input int segment, input int now);
      logic [5:0]       mask;
      int               length;

      mask   = segment_mask(slice, segment);
      length = segment_length(slice, segment);
      while (length != 0 && mask != 0 && received[slice][segment][tile_base[slice][segment] % SLOTS] == mask) begin
        release_tile(slice, segment, now);
      end
    endfunction

    function bit segment_queued(input int slice, input int segment);
      int               r;

      for (r = record_head[slice]; r < record_tail[slice]; r++) begin
        if (!record_done[slice][r % RECORDS] && record_segment[slice][r % RECORDS] == segment) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Force release of a segment in ACCUM
    function void force_release(input int slice, input int segment, input int now);
      if (segment_length(slice, segment) == 0) begin
        return;
      end
      if (segment_queued(slice, segment)) begin
        return;
      end
      release_tile(slice, segment, now);
      try_release(slice, segment, now);
    endfunction

    // ---- Partial sums ------------------------------------------------------

    function int accept_beat(input int source, input logic [WIDTH-1:0] data, input int address,
                             input int destination, input int segment, input bit last, input int now);
      int               bit_index;
      int               base;
      int               length;
      int               tile;
      int               slot;
      int               error;
      bit               keep;
      bit               token;
      logic [5:0]       mask;
      logic [5:0]       got;
      int               count;
      int               arrival;

      bit_index = source_bit(destination, source);
      if (bit_index < 0) begin
        return ERROR_DESTINATION;
      end

      tile   = source_tile[source][destination][segment];
      base   = segment_base(destination, segment);
      length = segment_length(destination, segment);
      mask   = segment_mask(destination, segment);

      if (length == 0) begin
        if (last) begin
          source_tile[source][destination][segment] = tile + 1;
        end
        return ERROR_SEGMENT;
      end

      // A source with no token outstanding is not held and joins the
      // segment's current tile.
      if (tile < tile_base[destination][segment]) begin
        tile = tile_base[destination][segment];
        source_tile[source][destination][segment] = tile;
      end
      if (tile - tile_base[destination][segment] >= SLOTS) begin
        broken($sformatf("model: source %0d is %0d tiles ahead on segment %0d of slice %0d", source,
                         tile - tile_base[destination][segment], segment, destination));
        return ERROR_NONE;
      end
      slot  = tile % SLOTS;
      error = ERROR_NONE;
      keep  = 1'b1;
      token = last;

      if (address < base || address >= base + length) begin
        error = ERROR_ADDRESS;
        keep  = 1'b0;
      end else if (expect_draining[destination][segment] > 0 &&
                   (draining_source[destination][segment] < 0 || draining_source[destination][segment] == source)) begin
        expect_draining[destination][segment] = expect_draining[destination][segment] - 1;
        error = ERROR_DRAINING;
        keep  = 1'b0;
      end
      if (last && expect_repeat[destination][segment] > 0 && error == ERROR_NONE) begin
        // The token meets a mask that a token kept while draining filled:
        // the source's own tile count is already one ahead, so it stays.
        expect_repeat[destination][segment] = expect_repeat[destination][segment] - 1;
        tile_invalid[destination][segment][tile_base[destination][segment] % SLOTS] = 1'b1;
        return ERROR_TOKEN;
      end
      got = received[destination][segment][slot];
      if (last && (!mask[bit_index] || got[bit_index])) begin
        error = ERROR_TOKEN;
        keep  = 1'b0;
        token = 1'b0;
      end

      if (last) begin
        source_tile[source][destination][segment] = tile + 1;
      end
      if (error != ERROR_NONE) begin
        tile_invalid[destination][segment][slot] = 1'b1;
      end

      if (keep) begin
        if (contribution_count[destination][slot][address] >= CONTRIBUTIONS && !fold(destination, slot, address)) begin
          broken("model: too many contributions to one entry in a tile");
          return error;
        end
        count = contribution_count[destination][slot][address];
        contribution_data[destination][slot][address][count]   = data;
        contribution_source[destination][slot][address][count] = source;
        contribution_count[destination][slot][address]         = count + 1;
      end

      if (token) begin
        arrival = now + (destination == source ? 0 : EXCHANGE_OFFSET);
        got[bit_index] = 1'b1;
        received[destination][segment][slot] = got;
        if (arrival > tile_arrival[destination][segment][slot]) begin
          tile_arrival[destination][segment][slot] = arrival;
        end
        try_release(destination, segment, now);
      end
      return error;
    endfunction

    // ---- Output side -------------------------------------------------------

    function bit entry_matches(input int slice, input int record, input int n, input logic [63:0] seen);
      int               choice;
      int               q;

      choice = record_choice[slice][record][n];
      if (choice == CHOICE_ANY) begin
        return 1'b1;
      end
      if (choice == CHOICE_SINGLE) begin
        return record_value[slice][record][n] == seen;
      end
      for (q = 0; q < pool_count[choice]; q++) begin
        if (pool_value[choice][q] == seen) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void retire(input int slice, input int record);
      record_done[slice][record] = 1'b1;
      while (record_head[slice] < record_tail[slice] && record_done[slice][record_head[slice] % RECORDS]) begin
        record_head[slice] = record_head[slice] + 1;
      end
    endfunction

    function int outstanding(input int slice);
      int               count;
      int               r;

      count = 0;
      for (r = record_head[slice]; r < record_tail[slice]; r++) begin
        if (!record_done[slice][r % RECORDS]) begin
          count = count + 1;
        end
      end
      return count;
    endfunction

  endclass

endpackage
