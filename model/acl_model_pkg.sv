package acl_model_pkg;
  timeunit 1ps;
  timeprecision 1ps;

  // Header byte b sits in bits [1023-8b -: 8], so {beat 0, beat 1} is the whole header.
  typedef bit [1023:0] header_t;
  typedef bit [511:0]  vector_t;
  typedef bit [319:0]  key_t;

  localparam int STATUS_FRAGMENT   = 0;
  localparam int STATUS_TRUNCATED  = 1;
  localparam int STATUS_PASS_LIMIT = 2;
  localparam int STATUS_FRAMING    = 3;

  localparam int NEXT_HOP_BY_HOP   = 0;
  localparam int NEXT_ROUTING      = 43;
  localparam int NEXT_FRAGMENT     = 44;
  localparam int NEXT_NONE         = 59;
  localparam int NEXT_DESTINATION  = 60;

  localparam int MAX_LEVELS = 9;

  typedef struct {
    vector_t  fields;
    bit [3:0] status;
    int       passes;
  } walk_t;

  // FIELD VECTOR ACCESS

  function automatic bit [7:0] header_byte(header_t header, int index);
    if (index < 0 || index > 127)
      return 8'h00;
    return header[1023 - 8*index -: 8];
  endfunction

  function automatic bit [15:0] header_halfword(header_t header, int index);
    return {header_byte(header, index), header_byte(header, index + 1)};
  endfunction

  function automatic bit [15:0] get_halfword(vector_t fields, int index);
    return fields[511 - 16*index -: 16];
  endfunction

  function automatic vector_t put_halfword(vector_t fields, int index, bit [15:0] value);
    vector_t result = fields;
    result[511 - 16*index -: 16] = value;
    return result;
  endfunction

  function automatic bit is_extension(int next_header);
    return next_header == NEXT_HOP_BY_HOP || next_header == NEXT_ROUTING ||
           next_header == NEXT_FRAGMENT || next_header == NEXT_DESTINATION;
  endfunction

  // Bytes of the upper-layer header that the L4 fields need, zero when it has none.
  function automatic int l4_bytes_needed(int protocol, bit ipv6);
    if (protocol == 6)
      return 14;
    if (protocol == 17)
      return 4;
    if (protocol == 1 && !ipv6)
      return 2;
    if (protocol == 58 && ipv6)
      return 2;
    return 0;
  endfunction

  // WALK

  class walker;
    bit [7:0]  bytes [128];
    bit [15:0] halves [32];
    int        captured;
    int        limit;
    int        pass;
    int        window_end;
    bit [3:0]  status;

    function bit [7:0] at(int index);
      if (index < 0 || index > 127)
        return 8'h00;
      return bytes[index];
    endfunction

    function bit [15:0] pair(int index);
      return {at(index), at(index + 1)};
    endfunction

    function void put(int index, bit [15:0] value);
      halves[index] = value;
    endfunction

    function void put_high(int index, bit [7:0] value);
      halves[index][15:8] = value;
    endfunction

    function void put_low(int index, bit [7:0] value);
      halves[index][7:0] = value;
    endfunction

    function void set_flag(int bit_index);
      halves[28][bit_index] = 1'b1;
    endfunction

    // Start a recirculation pass at offset, or stop with pass_limit when none is left.
    function bit next_pass(int offset);
      if (pass >= limit) begin
        status[STATUS_PASS_LIMIT] = 1'b1;
        return 1'b0;
      end
      pass = pass + 1;
      window_end = 32 * (offset / 32) + 63;
      return 1'b1;
    endfunction

    function void take_l4(int offset, int protocol);
      if (protocol == 6) begin
        put(29, pair(offset));
        put(30, pair(offset + 2));
        put_high(31, at(offset + 13));
      end else if (protocol == 17) begin
        put(29, pair(offset));
        put(30, pair(offset + 2));
      end else begin
        put(29, pair(offset));
      end
    endfunction

    function void walk_ipv4(int l3);
      int ihl;
      int fragment_offset;
      int upper;
      int protocol;
      int needed;
      bit [7:0] flags;

      if (l3 + 20 > captured) begin
        status[STATUS_TRUNCATED] = 1'b1;
        return;
      end
      ihl = at(l3) & 8'h0f;
      if (ihl < 5)
        ihl = 5;
      protocol = at(l3 + 9);
      put(26, {at(l3 + 9), at(l3 + 1)});
      put_low(31, at(l3 + 8));
      put(8, pair(l3 + 12));
      put(9, pair(l3 + 14));
      put(16, pair(l3 + 16));
      put(17, pair(l3 + 18));
      if (ihl > 5 && l3 + 20 < captured)
        put_high(27, at(l3 + 20));

      flags = at(l3 + 6);
      fragment_offset = {flags[4:0], at(l3 + 7)};
      if (flags[5] || fragment_offset != 0)
        set_flag(8);
      if (fragment_offset != 0) begin
        status[STATUS_FRAGMENT] = 1'b1;
        return;
      end

      upper = l3 + 4 * ihl;
      needed = l4_bytes_needed(protocol, 1'b0);
      if (needed == 0)
        return;
      if (upper + needed > captured) begin
        status[STATUS_TRUNCATED] = 1'b1;
        return;
      end
      take_l4(upper, protocol);
    endfunction

    function void walk_ipv6(int l3);
      int next_header;
      int offset;
      int length;
      int decoded;
      int segments;
      int sid;
      int needed;
      bit [7:0] first;
      bit [7:0] second;

      if (l3 + 40 > captured) begin
        status[STATUS_TRUNCATED] = 1'b1;
        return;
      end
      first = at(l3);
      second = at(l3 + 1);
      put_low(26, {first[3:0], second[7:4]});
      put(27, pair(l3 + 2));
      put(28, {second[3:0], 12'h000});
      put_low(31, at(l3 + 7));
      for (int index = 0; index < 8; index++) begin
        put(2 + index, pair(l3 + 8 + 2*index));
        put(10 + index, pair(l3 + 24 + 2*index));
      end

      next_header = at(l3 + 6);
      offset = l3 + 40;
      decoded = 0;
      forever begin
        if (is_extension(next_header)) begin
          // fixed part checked by the pass that finds the offset
          if (offset + 8 > captured) begin
            status[STATUS_TRUNCATED] = 1'b1;
            return;
          end
          // the first pass decodes one extension header, every later one takes a header pass
          if (decoded > 0)
            if (!next_pass(offset))
              return;
          decoded++;

          length = next_header == NEXT_FRAGMENT ? 8 : 8 * (at(offset + 1) + 1);
          case (next_header)
            NEXT_HOP_BY_HOP:  set_flag(11);
            NEXT_DESTINATION: set_flag(10);
            NEXT_ROUTING:     set_flag(9);
            default:          set_flag(8);
          endcase

          if (next_header == NEXT_FRAGMENT && ({at(offset + 2), at(offset + 3)} >> 3) != 0) begin
            status[STATUS_FRAGMENT] = 1'b1;
            return;
          end

          if (next_header == NEXT_ROUTING && at(offset + 2) == 8'd4) begin
            segments = at(offset + 3);
            put_low(28, at(offset + 3));
            for (int index = 18; index < 26; index++)
              put(index, 16'h0000);
            sid = offset + 8 + 16 * segments;
            if (8 + 16 * segments + 16 <= length) begin
              if (sid + 16 > captured) begin
                status[STATUS_TRUNCATED] = 1'b1;
                return;
              end
              if (sid + 15 > window_end)
                if (!next_pass(sid))
                  return;
              for (int index = 0; index < 8; index++)
                put(18 + index, pair(sid + 2*index));
            end
          end

          next_header = at(offset);
          offset = offset + length;
        end else if (next_header == NEXT_NONE) begin
          put_high(26, 8'(NEXT_NONE));
          return;
        end else begin
          put_high(26, 8'(next_header));
          needed = l4_bytes_needed(next_header, 1'b1);
          if (needed == 0)
            return;
          if (offset + needed > captured) begin
            status[STATUS_TRUNCATED] = 1'b1;
            return;
          end
          if (offset + needed - 1 > window_end)
            if (!next_pass(offset))
              return;
          take_l4(offset, next_header);
          return;
        end
      end
    endfunction

    function void start(header_t packet, bit [31:0] metadata, int pass_limit);
      for (int index = 0; index < 128; index++)
        bytes[index] = packet[1023 - 8*index -: 8];
      for (int index = 2; index < 32; index++)
        halves[index] = 16'h0000;
      halves[0] = metadata[31:16];
      halves[1] = metadata[15:0];
      captured = metadata[29:22] > 128 ? 128 : int'(metadata[29:22]);
      limit = pass_limit < 1 ? 1 : pass_limit;
      pass = 1;
      window_end = 127;
      status = 4'h0;
    endfunction

    function walk_t outcome();
      walk_t result;
      for (int index = 0; index < 32; index++)
        result.fields[511 - 16*index -: 16] = halves[index];
      result.status = status;
      result.passes = pass;
      return result;
    endfunction

    // State is set and read in separate methods because Verilator 5.046 folds member
    // constants across the calls in between when one method does both.
    function walk_t run(header_t packet, bit [31:0] metadata, int pass_limit);
      int l3 = 2 * metadata[19:16];
      start(packet, metadata, pass_limit);
      if (metadata[21:20] == 2'd0)
        walk_ipv4(l3);
      else if (metadata[21:20] == 2'd1)
        walk_ipv6(l3);
      return outcome();
    endfunction
  endclass

  function automatic walk_t walk(header_t packet, bit [31:0] metadata, int pass_limit);
    walker engine = new();
    return engine.run(packet, metadata, pass_limit);
  endfunction

  // Result of a framing error: the metadata alone.
  function automatic walk_t framing_walk(bit [31:0] metadata);
    walk_t result;
    result.fields = '0;
    result.fields[511:480] = metadata;
    result.status = 4'b1000;
    result.passes = 1;
    return result;
  endfunction

  // KEY BUILDER

  function automatic key_t build_key(vector_t fields, bit [127:0] format);
    key_t key;
    for (int index = 0; index < 20; index++)
      key[16*index +: 16] = get_halfword(fields, int'(format[5*index +: 5]));
    return key;
  endfunction

  function automatic bit key_bit(key_t key, int index);
    if (index >= 320)
      return 1'b0;
    return key[index];
  endfunction

  // Address of the next level formed by an internal node.
  function automatic bit [7:0] child_address(bit [127:0] node, key_t key);
    int count;
    int sum;
    count = node[83:80] > 8 ? 8 : int'(node[83:80]);
    sum = node[79:72];
    for (int index = 0; index < count; index++)
      sum = sum + (int'(key_bit(key, int'(node[9*index +: 9]))) << index);
    return 8'(sum);
  endfunction

  // TABLES WITH HISTORY

  localparam int FORMAT_BASE = 0;
  localparam int NODE_BASE   = 16;
  localparam int ACTION_BASE = NODE_BASE + 256 * MAX_LEVELS;
  localparam int ENTRIES     = ACTION_BASE + 512;

  function automatic int format_entry(int index);
    return FORMAT_BASE + index;
  endfunction

  function automatic int node_entry(int level, int index);
    return NODE_BASE + 256 * level + index;
  endfunction

  function automatic int action_entry(int index);
    return ACTION_BASE + index;
  endfunction

  typedef struct {
    int         version;
    int         entry;
    bit [127:0] value;
    bit         maybe;    // may or may not have been written, whole in either case
  } commit_t;

  typedef struct {
    bit [127:0] value;
    int         version;
  } choice_t;

  // Node, action and format tables as a base state plus a log of later commits, so that a
  // packet in flight during commits can be checked against every state it may have seen.
  class tables;
    int         tree_levels;
    bit [127:0] base_options [ENTRIES][8];  // values an entry may hold at base_version
    int         base_count [ENTRIES];
    bit         base_unwritten [ENTRIES];   // it may still hold its power-up contents
    int         base_version;
    int         last_version;
    commit_t    log[$];
    bit         touched_unknown;

    function new(int levels);
      tree_levels = levels;
      base_version = 0;
      last_version = 0;
      for (int index = 0; index < ENTRIES; index++) begin
        base_unwritten[index] = 1'b1;
        base_count[index] = 0;
      end
    endfunction

    // New version for an accepted commit.
    function int commit(int entry, bit [127:0] value);
      commit_t item;
      last_version++;
      item.version = last_version;
      item.entry = entry;
      item.value = value;
      item.maybe = 1'b0;
      log.push_back(item);
      return last_version;
    endfunction

    function void mark_maybe(int version);
      foreach (log[index])
        if (log[index].version == version)
          log[index].maybe = 1'b1;
    endfunction

    // Value known at every version, as after a table preload with no traffic.
    function void settle();
      fold(last_version);
    endfunction

    function void add_option(ref bit [127:0] options[$], input bit [127:0] value);
      foreach (options[index])
        if (options[index] == value)
          return;
      options.push_back(value);
    endfunction

    // An array of queues would be the natural store, but Verilator 5.046 mishandles delete()
    // on one of its elements, so the options sit in a fixed array.
    function void add_base_option(int entry, bit [127:0] value);
      for (int index = 0; index < base_count[entry]; index++)
        if (base_options[entry][index] == value)
          return;
      if (base_count[entry] == 8) begin
        $display("model: entry %0d has more than 8 possible values", entry);
        return;
      end
      base_options[entry][base_count[entry]] = value;
      base_count[entry]++;
    endfunction

    // Fold commits up to version into the base state.
    function void fold(int version);
      while (log.size() > 0 && log[0].version <= version) begin
        commit_t item = log.pop_front();
        if (!item.maybe) begin
          base_count[item.entry] = 0;
          base_unwritten[item.entry] = 1'b0;
        end
        add_base_option(item.entry, item.value);
        base_version = item.version;
      end
      if (version > base_version && log.size() == 0)
        base_version = version;
    endfunction

    // Values an entry may hold at some version in [low, high], each with the earliest such version.
    function void choices(int entry, int low, int high, ref choice_t list[$]);
      bit [127:0] current [$];
      bit         unwritten;
      choice_t    item;

      list.delete();
      for (int index = 0; index < base_count[entry]; index++)
        current.push_back(base_options[entry][index]);
      unwritten = base_unwritten[entry];

      foreach (log[index]) begin
        if (log[index].version > high)
          break;
        if (log[index].entry != entry)
          continue;
        if (log[index].version <= low) begin
          if (!log[index].maybe) begin
            current.delete();
            unwritten = 1'b0;
          end
          add_option(current, log[index].value);
        end else begin
          bit seen = 1'b0;
          foreach (current[other])
            if (current[other] == log[index].value)
              seen = 1'b1;
          foreach (list[other])
            if (list[other].value == log[index].value)
              seen = 1'b1;
          if (!seen) begin
            item.value = log[index].value;
            item.version = log[index].version;
            list.push_back(item);
          end
        end
      end

      if (unwritten)
        touched_unknown = 1'b1;
      foreach (current[index]) begin
        item.value = current[index];
        item.version = low;
        list.push_front(item);
      end
    endfunction

    function void add_result(ref bit [31:0] results[$], input bit [31:0] value);
      foreach (results[index])
        if (results[index] == value)
          return;
      results.push_back(value);
    endfunction

    function void lookup_action(int index, int low, int high, ref bit [31:0] results[$]);
      choice_t options[$];
      choices(action_entry(index), low, high, options);
      foreach (options[option]) begin
        bit [31:0] word = options[option].value[31:0];
        add_result(results, word);
      end
    endfunction

    function void walk_level(int level, bit [7:0] address, key_t key, int low, int high, ref bit [31:0] results[$]);
      choice_t options[$];
      if (level == tree_levels) begin
        lookup_action({1'b0, address}, low, high, results);
        return;
      end
      choices(node_entry(level, address), low, high, options);
      foreach (options[option]) begin
        bit [127:0] node = options[option].value;
        if (node[127])
          lookup_action(int'(node[8:0]), options[option].version, high, results);
        else
          walk_level(level + 1, child_address(node, key), key, options[option].version, high, results);
      end
    endfunction

    // Every action word that a packet may receive, given the commits it may have seen.
    function void classify(vector_t fields, int low, int high, ref bit [31:0] results[$]);
      choice_t formats[$];
      results.delete();
      touched_unknown = 1'b0;
      choices(format_entry(int'(fields[495:492])), low, high, formats);
      foreach (formats[option]) begin
        key_t key = build_key(fields, formats[option].value);
        walk_level(0, formats[option].value[107:100], key, formats[option].version, high, results);
      end
    endfunction
  endclass

endpackage
