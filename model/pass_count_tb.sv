module pass_count_tb;
  import acl_model_pkg::*;

  // Header kinds of the enumeration. Destination options and routing headers other than
  // type 4 take the same passes as a hop-by-hop header of the same length, so the
  // hop-by-hop header stands for all three.
  localparam int KIND_PLAIN     = 0;
  localparam int KIND_FRAGMENT  = 1;    // first fragment
  localparam int KIND_ROUTING   = 2;    // type 4, active SID inside the header
  localparam int KIND_FAR_SID   = 3;    // type 4, SID index beyond the header

  localparam int END_TCP        = 0;
  localparam int END_UDP        = 1;
  localparam int END_ICMPV6     = 2;
  localparam int END_OTHER      = 3;
  localparam int END_NONE       = 4;
  localparam int END_FRAGMENT   = 5;    // non-first fragment header
  localparam int END_PAST       = 6;    // an extension header starting past the captured bytes
  localparam int ENDS           = 7;

  walker       engine = new();
  longint      count_by_passes [32];
  longint      chains_at_offset [16];
  int          worst_at_offset [16];
  string       example_at_offset [16];
  int          most_extra;             // passes beyond one a header, from SID and L4 passes
  int          worst_with_extra;
  string       example_with_extra;
  int          l3;

  int          chain_kind [16];
  int          chain_length [16];
  int          chain_segments [16];
  int          chain_size;
  int          chain_end;

  function automatic string kind_name(int kind);
    case (kind)
      KIND_PLAIN:    return "HBH";
      KIND_FRAGMENT: return "FRAG";
      default:       return "SRH";
    endcase
  endfunction

  function automatic string end_name(int kind);
    case (kind)
      END_TCP:      return "TCP";
      END_UDP:      return "UDP";
      END_ICMPV6:   return "ICMPv6";
      END_OTHER:    return "other";
      END_NONE:     return "none";
      END_FRAGMENT: return "FRAG non-first";
      default:      return "past end";
    endcase
  endfunction

  function automatic string describe(int ending);
    string text = "";
    for (int index = 0; index < chain_size; index++) begin
      text = {text, $sformatf("%s %0d", kind_name(chain_kind[index]), chain_length[index])};
      if (chain_kind[index] >= KIND_ROUTING)
        text = {text, $sformatf(" SL %0d", chain_segments[index])};
      text = {text, ", "};
    end
    return {text, end_name(ending)};
  endfunction

  function automatic header_t put_byte(header_t header, int index, int value);
    header_t result = header;
    if (index < 128)
      result[1023 - 8*index -: 8] = 8'(value);
    return result;
  endfunction

  function automatic int next_value(int kind);
    case (kind)
      KIND_PLAIN:    return NEXT_HOP_BY_HOP;
      KIND_FRAGMENT: return NEXT_FRAGMENT;
      default:       return NEXT_ROUTING;
    endcase
  endfunction

  // Walk the chain built so far with each ending. The next-header byte that leads to the
  // ending sits in the last header, or in the IPv6 header for an empty chain.
  function automatic void finish(header_t header, int pointer, bit [31:0] meta);
    int values [ENDS] = '{6, 17, 58, 50, 59, 44, 0};
    for (int ending = 0; ending < ENDS; ending++) begin
      header_t packet = put_byte(header, pointer, values[ending]);
      walk_t result;
      int headers;
      int extra;
      if (ending == END_FRAGMENT) begin
        if (chain_end + 8 > 128)
          continue;
        packet = put_byte(packet, chain_end, 6);
        packet = put_byte(packet, chain_end + 2, 8'h01);
      end
      if (ending == END_PAST && chain_end + 8 <= 128)
        continue;
      result = engine.run(packet, meta, 1000);
      chains_at_offset[l3 / 2]++;
      count_by_passes[result.passes]++;
      if (result.passes > worst_at_offset[l3 / 2]) begin
        worst_at_offset[l3 / 2] = result.passes;
        example_at_offset[l3 / 2] = describe(ending);
      end
      headers = chain_size + (ending == END_FRAGMENT ? 1 : 0);
      extra = result.passes - (headers > 1 ? headers : 1);
      if (extra > most_extra)
        most_extra = extra;
      if (extra > 0 && result.passes > worst_with_extra) begin
        worst_with_extra = result.passes;
        example_with_extra = $sformatf("L3 offset %0d: %s", l3, describe(ending));
      end
    end
  endfunction

  function automatic void extend(header_t header, int pointer, bit [31:0] meta);
    int offset = chain_end;
    int units = (128 - offset) / 8;

    finish(header, pointer, meta);
    if (chain_size == 16)
      return;

    for (int size = 1; size <= units; size++) begin
      for (int kind = KIND_PLAIN; kind <= KIND_FAR_SID; kind++) begin
        int first_segment = 0;
        int last_segment = 0;
        if (kind == KIND_FRAGMENT && size != 1)
          continue;
        if (kind == KIND_ROUTING) begin
          if (size < 3)
            continue;
          last_segment = (size - 3) / 2;
        end
        if (kind == KIND_FAR_SID) begin
          first_segment = size / 2;
          last_segment = size / 2;
        end
        for (int segments = first_segment; segments <= last_segment; segments++) begin
          header_t packet = put_byte(header, pointer, next_value(kind));
          packet = put_byte(packet, offset + 1, size - 1);
          if (kind == KIND_FRAGMENT) begin
            packet = put_byte(packet, offset + 1, 0);
            packet = put_byte(packet, offset + 2, 0);
            packet = put_byte(packet, offset + 3, 0);
          end else begin
            packet = put_byte(packet, offset + 2, kind >= KIND_ROUTING ? 4 : 0);
            packet = put_byte(packet, offset + 3, segments);
          end
          chain_kind[chain_size] = kind;
          chain_length[chain_size] = 8 * size;
          chain_segments[chain_size] = segments;
          chain_size++;
          chain_end = offset + 8 * size;
          extend(packet, offset, meta);
          chain_size--;
          chain_end = offset;
        end
      end
    end
  endfunction

  initial begin
    header_t   header;
    bit [31:0] meta;

    // Counters start at zero; setting them here would let Verilator 5.046 fold them as
    // constants across the recursive calls that increment them.
    for (l3 = 0; l3 <= 30; l3 += 2) begin
      header = '0;
      header = put_byte(header, l3, 8'h60);
      meta = '0;
      meta[19:16] = 4'(l3 / 2);
      meta[21:20] = 2'd1;
      meta[29:22] = 8'd128;
      chain_size = 0;
      chain_end = l3 + 40;
      extend(header, l3 + 6, meta);
    end

    report();
    $finish;
  end

  function automatic void report();
    longint chains = 0;
    int worst = 0;
    for (int index = 0; index < 16; index++) begin
      chains += chains_at_offset[index];
      if (worst_at_offset[index] > worst)
        worst = worst_at_offset[index];
    end
    $display("CHAINS %0d", chains);
    for (int index = 0; index < 16; index++)
      $display("OFFSET %0d %0d %0d %s", 2 * index, chains_at_offset[index], worst_at_offset[index],
               example_at_offset[index]);
    for (int index = 1; index < 32; index++)
      if (count_by_passes[index] != 0)
        $display("PASSES %0d %0d", index, count_by_passes[index]);
    $display("EXTRA %0d %0d %s", most_extra, worst_with_extra, example_with_extra);
    $display("WORST %0d", worst);
  endfunction
endmodule
