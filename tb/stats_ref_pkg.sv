// Reference model of the statistics engine for the top-level testbench
package stats_ref_pkg;

  // Engine shape
  localparam int PIPES = 4;
  localparam int IDS = 256;
  localparam int COUNTERS = 2048;
  localparam int SLICES = 4;
  localparam int ENTRIES = 256;
  localparam int RECORDS_PER_EPOCH = 1024;

  // Counter limits
  localparam longint unsigned PACKETS_MAX = 64'h0000_0000_00FF_FFFF;
  localparam longint unsigned BYTES_MAX = 64'h0000_0000_FFFF_FFFF;
  localparam longint unsigned EVENTS_MAX = 64'h0000_0000_FFFF_FFFF;

  // Register map
  localparam logic [15:0] READ_REGION = 16'h0000;
  localparam logic [15:0] CLEAR_REGION = 16'h1000;
  localparam logic [15:0] PROFILE_REGION = 16'h2000;
  localparam logic [15:0] EPOCH_CTRL = 16'h3000;
  localparam logic [15:0] EPOCH_TIMER = 16'h3001;
  localparam logic [15:0] IRQ_STATUS = 16'h3002;
  localparam logic [15:0] IRQ_ENABLE = 16'h3003;
  localparam logic [15:0] DROP_COUNT0 = 16'h3004;
  localparam logic [15:0] ECC_CORRECTED = 16'h3008;
  localparam logic [15:0] ECC_UNCORRECTABLE = 16'h3009;
  localparam logic [15:0] ECC_LAST = 16'h300A;
  localparam logic [15:0] ECC_INJECT = 16'h300B;
  localparam logic [15:0] RECOVERY_INDEX = 16'h300C;
  localparam logic [15:0] RECOVERY_PACKETS = 16'h300D;
  localparam logic [15:0] RECOVERY_BYTES = 16'h300E;
  localparam logic [15:0] SCRATCH = 16'h300F;

  // Profile word fields that are stored
  localparam logic [31:0] PROFILE_MASK = 32'h00FF_07FF;

  typedef struct packed {
    logic [7:0] id;
    logic [2:0] event_class;
    logic [13:0] length;
  } update_t;

  int unsigned error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $error("%s", message);
  endfunction

  function automatic logic [15:0] packets_address(int index, bit clear);
    return (clear ? CLEAR_REGION : READ_REGION) | 16'(index << 1);
  endfunction

  function automatic logic [15:0] bytes_address(int index, bit clear);
    return (clear ? CLEAR_REGION : READ_REGION) | 16'((index << 1) | 1);
  endfunction

  function automatic logic [15:0] profile_address(int pipe, int id);
    return PROFILE_REGION | 16'((pipe << 8) | id);
  endfunction

  function automatic int counter_index(int slice, int bank, int entry);
    return (entry << 3) | (bank << 2) | slice;
  endfunction

  function automatic longint unsigned saturate(longint unsigned value, longint unsigned limit);
    return (value > limit) ? limit : value;
  endfunction

  // Deterministic random numbers, the same in every simulator
  class random_source;
    int unsigned state;

    function new(int unsigned seed);
      state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
      if (state == 0) begin
        state = 1;
      end
      void'(next());
      void'(next());
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      return (limit == 0) ? 0 : next() % limit;
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction
  endclass

  // Ordered update stream of one counter, fed from a single port
  //
  // The register port may read or clear the counter while updates are in flight, and the
  // order between them is free. A result is accepted when it equals the counter after some
  // prefix of the stream that lies between what earlier results settled and what had been
  // offered before the acknowledge.
  class counter_trace;
    int index;
    longint unsigned prefix_bytes[$];
    realtime accepted_at[$];
    int cut;
    int settled;
    longint unsigned base_packets;
    longint unsigned base_bytes;

    function new(int counter);
      index = counter;
      prefix_bytes.push_back(0);
      cut = 0;
      settled = 0;
      base_packets = 0;
      base_bytes = 0;
    endfunction

    function int length();
      return accepted_at.size();
    endfunction

    function void add(int bytes, realtime now);
      prefix_bytes.push_back(prefix_bytes[prefix_bytes.size() - 1] + longint'(bytes));
      accepted_at.push_back(now);
    endfunction

    function int count_before(realtime moment);
      int count;
      count = accepted_at.size();
      while (count > 0 && accepted_at[count - 1] >= moment) begin
        count--;
      end
      return count;
    endfunction

    function longint unsigned packets_after(int count);
      return saturate(base_packets + longint'(count) - longint'(cut), PACKETS_MAX);
    endfunction

    function longint unsigned bytes_after(int count);
      return saturate(base_bytes + prefix_bytes[count] - prefix_bytes[cut], BYTES_MAX);
    endfunction

    function int match(longint unsigned packets, longint unsigned bytes, int lowest, int highest);
      int first;
      first = (lowest > settled) ? lowest : settled;
      if (first < cut) begin
        first = cut;
      end
      for (int count = first; count <= highest; count++) begin
        if (packets_after(count) == packets && bytes_after(count) == bytes) begin
          return count;
        end
      end
      return -1;
    endfunction

    function void rebase(longint unsigned packets, longint unsigned bytes);
      cut = length();
      settled = cut;
      base_packets = packets;
      base_bytes = bytes;
    endfunction

    // Cut of a preset that met the stream, from the value once the stream has stopped
    function int match_preset(longint unsigned packets, longint unsigned bytes, longint unsigned preset_packets,
                              longint unsigned preset_bytes, int lowest, int highest);
      int last;
      last = length();
      for (int count = (lowest > settled) ? lowest : settled; count <= highest; count++) begin
        if (saturate(preset_packets + longint'(last) - longint'(count), PACKETS_MAX) == packets &&
            saturate(preset_bytes + prefix_bytes[last] - prefix_bytes[count], BYTES_MAX) == bytes) begin
          return count;
        end
      end
      return -1;
    endfunction

    function void preset_at(int count, longint unsigned packets, longint unsigned bytes);
      cut = count;
      settled = count;
      base_packets = packets;
      base_bytes = bytes;
    endfunction

    function void clear_at(int count);
      cut = count;
      settled = count;
      base_packets = 0;
      base_bytes = 0;
    endfunction
  endclass

  // Expected contents of one exported epoch
  class epoch_snapshot;
    longint unsigned packets[COUNTERS];
    longint unsigned bytes[COUNTERS];
    bit corrected[COUNTERS];
    bit uncorrectable[COUNTERS];
    string label;

    function new(string name);
      label = name;
      for (int index = 0; index < COUNTERS; index++) begin
        packets[index] = 0;
        bytes[index] = 0;
        corrected[index] = 0;
        uncorrectable[index] = 0;
      end
    endfunction
  endclass

  // Architectural state as seen from the ports
  class engine_model;
    logic [31:0] profile[PIPES][IDS];
    longint unsigned packets[COUNTERS];
    longint unsigned bytes[COUNTERS];
    longint unsigned offered_packets[COUNTERS];
    longint unsigned offered_bytes[COUNTERS];
    longint unsigned exported_packets[COUNTERS];
    longint unsigned exported_bytes[COUNTERS];
    longint unsigned drop_count[PIPES];
    longint unsigned accepted[PIPES];
    counter_trace traces[int];

    function new();
      reset_core();
    endfunction

    function void reset_core();
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        for (int id = 0; id < IDS; id++) begin
          profile[pipe][id] = 0;
        end
        drop_count[pipe] = 0;
        accepted[pipe] = 0;
      end
      for (int index = 0; index < COUNTERS; index++) begin
        packets[index] = 0;
        bytes[index] = 0;
        offered_packets[index] = 0;
        offered_bytes[index] = 0;
        exported_packets[index] = 0;
        exported_bytes[index] = 0;
      end
      traces.delete();
    endfunction

    function void write_profile(int pipe, int id, logic [31:0] word);
      profile[pipe][id] = word & PROFILE_MASK;
    endfunction

    // Counter index of an update, or -1 when its class is not enabled
    function int lookup(int pipe, update_t update);
      logic [31:0] word;
      word = profile[pipe][update.id];
      if (!word[16 + int'(update.event_class)]) begin
        return -1;
      end
      return (int'(word[10:0]) + int'(update.event_class)) % COUNTERS;
    endfunction

    function int accept(int pipe, update_t update, realtime now);
      int index;
      accepted[pipe]++;
      index = lookup(pipe, update);
      if (index < 0) begin
        drop_count[pipe] = saturate(drop_count[pipe] + 1, EVENTS_MAX);
        return index;
      end
      packets[index] = saturate(packets[index] + 1, PACKETS_MAX);
      bytes[index] = saturate(bytes[index] + longint'(update.length), BYTES_MAX);
      offered_packets[index] += 1;
      offered_bytes[index] += longint'(update.length);
      if (traces.exists(index)) begin
        traces[index].add(int'(update.length), now);
      end
      return index;
    endfunction

    function counter_trace trace(int index);
      if (!traces.exists(index)) begin
        traces[index] = new(index);
        traces[index].base_packets = packets[index];
        traces[index].base_bytes = bytes[index];
      end
      return traces[index];
    endfunction

    function longint unsigned expected_packets(int index);
      if (traces.exists(index)) begin
        return traces[index].packets_after(traces[index].length());
      end
      return packets[index];
    endfunction

    function longint unsigned expected_bytes(int index);
      if (traces.exists(index)) begin
        return traces[index].bytes_after(traces[index].length());
      end
      return bytes[index];
    endfunction

    // Counter operations at a quiescent point
    function void set_counter(int index, longint unsigned new_packets, longint unsigned new_bytes);
      packets[index] = new_packets;
      bytes[index] = new_bytes;
      if (traces.exists(index)) begin
        traces[index].rebase(new_packets, new_bytes);
      end
    endfunction

    // Active copy becomes the exported epoch, and counting restarts from zero
    function epoch_snapshot swap(string name);
      epoch_snapshot snapshot;
      snapshot = new(name);
      for (int index = 0; index < COUNTERS; index++) begin
        snapshot.packets[index] = expected_packets(index);
        snapshot.bytes[index] = expected_bytes(index);
        set_counter(index, 0, 0);
      end
      return snapshot;
    endfunction

    // Active copy after all exports, from what was offered and what left by export
    function void settle_from_exports();
      for (int index = 0; index < COUNTERS; index++) begin
        if (exported_packets[index] > offered_packets[index] || exported_bytes[index] > offered_bytes[index]) begin
          fail($sformatf("counter %0d exported %0d packets and %0d bytes of %0d and %0d offered", index,
                         exported_packets[index], exported_bytes[index], offered_packets[index], offered_bytes[index]));
          set_counter(index, 0, 0);
        end else begin
          set_counter(index, offered_packets[index] - exported_packets[index], offered_bytes[index] - exported_bytes[index]);
        end
      end
    endfunction
  endclass

  // Record fields
  function automatic int record_epoch(logic [127:0] record);
    return int'(record[127:126]);
  endfunction

  function automatic int record_slice(logic [127:0] record);
    return int'(record[125:124]);
  endfunction

  function automatic int record_entry(logic [127:0] record);
    return int'(record[123:116]);
  endfunction

  function automatic longint unsigned record_packets(logic [127:0] record, int bank);
    return (bank == 0) ? longint'(record[23:0]) : longint'(record[79:56]);
  endfunction

  function automatic longint unsigned record_bytes(logic [127:0] record, int bank);
    return (bank == 0) ? longint'(record[55:24]) : longint'(record[111:80]);
  endfunction

  function automatic bit record_corrected(logic [127:0] record, int bank);
    return (bank == 0) ? record[112] : record[114];
  endfunction

  function automatic bit record_uncorrectable(logic [127:0] record, int bank);
    return (bank == 0) ? record[113] : record[115];
  endfunction

endpackage
