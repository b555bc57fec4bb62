// ------------------------------------------------------------------
// mbm_ref_pkg.sv : reference model and scoreboard of the MBM
// ------------------------------------------------------------------

package mbm_ref_pkg;

  import mbm_pkg::*;

  typedef logic [FLIT_WIDTH-1:0] flit_t;

  typedef enum int {
    FLIT_QUEUED,
    FLIT_SENT,
    FLIT_DISPATCHED,
    FLIT_NAKED,
    FLIT_DROPPED,
    FLIT_SKIPPED,
    FLIT_BOGUS,
    FLIT_FLUSHED
  } flit_state_t;

  localparam int CHANNEL_REQ = 0;
  localparam int CHANNEL_RSP = 1;

  // STATUS bits
  localparam int STATUS_REPLY_NO_SLOT      = 0;
  localparam int STATUS_RELEASE_NO_SLOT    = 1;
  localparam int STATUS_FLIT_ERROR         = 2;
  localparam int STATUS_SPILL_WRITE_ERROR  = 3;
  localparam int STATUS_SPILL_READ_ERROR   = 4;
  localparam int STATUS_FORWARD_BLOCKED    = 5;
  localparam int STATUS_AXI_PROTOCOL_ERROR = 6;
  localparam int STATUS_CREDIT_OVERRUN     = 7;

  // Slots returned at a grant or a NAK can run ahead of what the pins show
  // by the dispatch FIFO and the egress buffer, so the slot sum gets this much slack.
  localparam int SLOT_SLACK = DISPATCH_DEPTH + 4;

  // ------------------------------------------------------------------
  // Random numbers
  // ------------------------------------------------------------------

  // Every model owns a splitmix64 generator, seeded from +seed and its own
  // stream number. Its draws then depend on neither the order in which the
  // simulator runs the models nor the seed of $urandom. Callers take each
  // draw in a statement of its own, because the order in which a simulator
  // evaluates function arguments and concatenations is not defined.
  class mbm_random;
    int unsigned     stream;
    longint unsigned state;
    int unsigned     serial_count;

    function new(int unsigned seed, int unsigned stream_number);
      stream       = stream_number;
      state        = mix({stream_number, seed});
      serial_count = 0;
    endfunction

    static function longint unsigned mix(longint unsigned value);
      value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
      return value ^ (value >> 31);
    endfunction

    function longint unsigned next();
      state = state + 64'h9E37_79B9_7F4A_7C15;
      return mix(state);
    endfunction

    function logic [31:0] word();
      return 32'(next() >> 32);
    endfunction

    function logic [127:0] wide_word();
      logic [127:0] value;
      for (int i = 0; i < 4; i++)
        value[32 * i +: 32] = word();
      return value;
    endfunction

    // Bounds as $urandom_range: high first, either order
    function int unsigned range(int unsigned high, int unsigned low = 0);
      int unsigned     bottom;
      longint unsigned span;
      bottom = (high < low) ? high : low;
      span   = 64'((high < low) ? low - high : high - low) + 1;
      return bottom + 32'(next() % span);
    endfunction

    // Serials are numbered per generator, with the stream in the top byte,
    // so that two models creating flits in one time step cannot swap them.
    function int unsigned serial();
      serial_count++;
      return {stream[7:0], serial_count[23:0]};
    endfunction
  endclass

  // ------------------------------------------------------------------
  // Flit fields
  // ------------------------------------------------------------------

  function automatic logic [1:0] flit_net(flit_t f);
    return f[NET_MSB:NET_LSB];
  endfunction

  function automatic logic [3:0] flit_src(flit_t f);
    return f[SRC_MSB:SRC_LSB];
  endfunction

  function automatic logic [3:0] flit_dst(flit_t f);
    return f[DST_MSB:DST_LSB];
  endfunction

  function automatic logic [3:0] flit_type(flit_t f);
    return f[TYPE_MSB:TYPE_LSB];
  endfunction

  function automatic logic [11:0] flit_tag(flit_t f);
    return f[TAG_MSB:TAG_LSB];
  endfunction

  function automatic int unsigned flit_serial(flit_t f);
    return f[57:26];
  endfunction

  function automatic int flit_port(flit_t f);
    return int'(f[60:58]);
  endfunction

  // Payload carries the serial and the port, then random bits, so that every
  // data bit of the store and the rings is seen at both values
  function automatic flit_t make_flit(mbm_random rng, logic [1:0] net, logic [3:0] src,
                                      logic [3:0] dst, logic [3:0] kind, logic [11:0] tag,
                                      int unsigned serial, int port);
    flit_t f;
    f = '0;
    f[NET_MSB:NET_LSB]   = net;
    f[SRC_MSB:SRC_LSB]   = src;
    f[DST_MSB:DST_LSB]   = dst;
    f[TYPE_MSB:TYPE_LSB] = kind;
    f[TAG_MSB:TAG_LSB]   = tag;
    f[57:26]             = serial;
    f[60:58]             = port[2:0];
    f[92:61]             = rng.word();
    f[124:93]            = rng.word();
    f[127:125]           = 3'(rng.word());
    return f;
  endfunction

  function automatic string flit_text(flit_t f);
    return $sformatf("net %0d src %0d dst %0d type %h tag %h serial %0d",
                     flit_net(f), flit_src(f), flit_dst(f), flit_type(f), flit_tag(f),
                     flit_serial(f));
  endfunction

  // ------------------------------------------------------------------
  // One message
  // ------------------------------------------------------------------

  class mbm_record;
    flit_t        flit;
    int           port;
    int           net;
    int           src;
    int unsigned  serial;
    int unsigned  order;
    flit_state_t  state;
    longint       sent_cycle;
    longint       presented_cycle;
    longint       dispatched_cycle;
    longint       last_block_cycle;
    int           fresh_blocks;
    int           refill_blocks;
    int           presentations;
    bit           spilled;
    bit           write_error;
    bit           read_error;

    function new(flit_t value, int port_index);
      flit             = value;
      port             = port_index;
      net              = flit_net(value);
      src              = flit_src(value);
      serial           = flit_serial(value);
      state            = FLIT_QUEUED;
      sent_cycle       = -1;
      presented_cycle  = -1;
      dispatched_cycle = -1;
      last_block_cycle = -1;
    endfunction
  endclass

  // One ring entry as the memory sees it
  class mbm_ring_entry;
    int           index;
    int unsigned  serial;
    bit           answered;
    bit           okay;
  endclass

  // ------------------------------------------------------------------
  // Reference model
  // ------------------------------------------------------------------

  class mbm_reference;

    int            errors;
    int            error_prints;
    int            trace_port;
    int unsigned   created;
    int            retry_limit;
    int            backoff;
    bit            spill_enable;
    bit            forward_blocked;

    // STATUS bits set by dropped flits. The other bits are checked by the
    // runs that cause them.
    logic [7:0]    drop_status;

    mbm_record     records [int unsigned];
    mbm_record     last_blocked [PORTS];
    int unsigned   streams [int][$];
    int unsigned   tags [int];
    int            tag_counter [int];

    // Link partner state, kept here so that the slot sums can be checked
    int            credits [PORTS][NETWORKS];
    int            in_port [PORTS][NETWORKS];
    int            slots_in_use;
    int            open_count;

    // Rings
    int unsigned   ring_base [PORTS];
    int            ring_size [PORTS];
    int            ring_next_write [PORTS];
    mbm_ring_entry ring_entries [int][$];
    int            skip_freed [PORTS];
    int            ring_answer_port [$];

    // Counts for the run summary
    int            sent_count [NETWORKS];
    int            dispatched_count [2];
    int            nak_count;
    int            drop_count;
    int            spill_count;
    int            skip_reuses;
    int            refill_count;
    int            block_count;
    int            release_count;

    function new();
      errors          = 0;
      error_prints    = 0;
      trace_port      = -2;
      created         = 0;
      retry_limit     = int'(RETRY_LIMIT_RESET);
      backoff         = int'(BACKOFF_RESET);
      spill_enable    = 0;
      forward_blocked = 0;
      for (int p = 0; p < PORTS; p++) begin
        ring_base[p]       = 0;
        ring_size[p]       = 0;
        ring_next_write[p] = -1;
      end
      clear_state();
    endfunction

    function void error(string text);
      errors++;
      if (error_prints < 40) begin
        $display("BENCH FAIL %s", text);
        error_prints++;
      end
    endfunction

    // Event log of one port (-1 all), for debugging a failing run
    function void trace(int port, longint cycle, string text);
      if (trace_port == -1 || trace_port == port)
        $display("TRACE %0d port %0d %s", cycle, port, text);
    endfunction

    // Core reset: the design and the link layer forget every message
    function void clear_state();
      foreach (records[serial]) begin
        if (records[serial].state == FLIT_SENT || records[serial].state == FLIT_SKIPPED)
          records[serial].state = FLIT_FLUSHED;
      end
      streams.delete();
      tags.delete();
      for (int p = 0; p < PORTS; p++) begin
        for (int n = 0; n < NETWORKS; n++) begin
          credits[p][n] = 0;
          in_port[p][n] = 0;
        end
        ring_entries[p] = {};
        ring_next_write[p] = -1;
        skip_freed[p] = 0;
      end
      ring_answer_port.delete();
      for (int p = 0; p < PORTS; p++)
        last_blocked[p] = null;
      slots_in_use    = 0;
      open_count      = 0;
      retry_limit     = int'(RETRY_LIMIT_RESET);
      backoff         = int'(BACKOFF_RESET);
      spill_enable    = 0;
      forward_blocked = 0;
      drop_status     = '0;
      for (int p = 0; p < PORTS; p++) begin
        ring_base[p] = 0;
        ring_size[p] = 0;
      end
    endfunction

    // A write of 1 clears a STATUS bit
    function void status_written(logic [31:0] data);
      drop_status &= ~data[7:0];
    endfunction

    // A retry limit of 0 acts as 1
    function int attempt_limit();
      return (retry_limit == 0) ? 1 : retry_limit;
    endfunction

    function int stream_key(int port, int net, int src);
      if (net == int'(NET_REQ))
        return port * 64 + src;
      return port * 64 + net * 16;
    endfunction

    function int tag_key(int port, int src, int tag);
      return (port << 16) | (src << 12) | tag;
    endfunction

    // ------------------------------------------------------------------
    // Stimulus side
    // ------------------------------------------------------------------

    function mbm_record create(mbm_random rng, int port, int net, int src, int dst, int kind, int tag = -1);
      mbm_record record;
      int        key;
      flit_t     value;
      key = stream_key(port, net, src) * 16 + src;
      if (tag < 0) begin
        if (!tag_counter.exists(key))
          tag_counter[key] = rng.range(4095);
        tag = tag_counter[key];
        tag_counter[key] = (tag + 1) % 4096;
      end
      value  = make_flit(rng, net[1:0], src[3:0], dst[3:0], kind[3:0], tag[11:0], rng.serial(), port);
      record = new(value, port);
      if (records.exists(record.serial))
        error($sformatf("serial %h created twice", record.serial));
      record.order = created;
      records[record.serial] = record;
      created++;
      return record;
    endfunction

    // A flit that the design must drop (no credit, or network 3)
    function mbm_record create_bogus(mbm_random rng, int port, int net, int src);
      mbm_record record;
      record       = create(rng, port, net, src, 0, 0, 0);
      record.state = FLIT_BOGUS;
      return record;
    endfunction

    // A flit on network 3 sets FLIT_ERROR. A flit of network 0 to 2 can only be
    // dropped when the partner holds no credit of it, and it sets CREDIT_OVERRUN too.
    function void dropped(mbm_record record, longint cycle);
      trace(record.port, cycle, {"dropped ", flit_text(record.flit)});
      drop_status[STATUS_FLIT_ERROR] = 1'b1;
      if (record.net != int'(NET_ERR)) begin
        if (credits[record.port][record.net] != 0)
          error($sformatf("cycle %0d: port %0d flit to be dropped sent while the partner holds %0d credits of network %0d",
                          cycle, record.port, credits[record.port][record.net], record.net));
        drop_status[STATUS_CREDIT_OVERRUN] = 1'b1;
      end
    endfunction

    function void sent(mbm_record record, longint cycle);
      if (record.state == FLIT_BOGUS) begin
        record.sent_cycle = cycle;
        dropped(record, cycle);
        return;
      end
      record.state      = FLIT_SENT;
      record.sent_cycle = cycle;
      trace(record.port, cycle, {"sent ", flit_text(record.flit)});
      streams[stream_key(record.port, record.net, record.src)].push_back(record.serial);
      in_port[record.port][record.net]++;
      sent_count[record.net]++;
      open_count++;
      if (record.net == int'(NET_REQ)) begin
        tags[tag_key(record.port, record.src, int'(flit_tag(record.flit)))] = record.serial;
        slots_in_use++;
      end
    endfunction

    // ------------------------------------------------------------------
    // Dispatch side
    // ------------------------------------------------------------------

    function mbm_record lookup(flit_t f, string where);
      int unsigned serial;
      serial = flit_serial(f);
      if (!records.exists(serial)) begin
        error($sformatf("%s: unknown flit (%s)", where, flit_text(f)));
        return null;
      end
      if (records[serial].flit !== f) begin
        error($sformatf("%s: flit corrupted, expected %h, seen %h", where, records[serial].flit, f));
        return null;
      end
      return records[serial];
    endfunction

    function void presented(int channel, flit_t f, longint cycle);
      mbm_record record;
      record = lookup(f, "dispatch presented");
      if (record == null)
        return;
      if (record.state != FLIT_SENT) begin
        error($sformatf("cycle %0d: flit presented in state %s (%s)", cycle, record.state.name(),
                        flit_text(f)));
        return;
      end
      if (record.net == int'(NET_REQ) && !record.spilled && record.fresh_blocks >= attempt_limit())
        error($sformatf("cycle %0d: request presented after %0d blocks, limit %0d (%s)", cycle,
                        record.fresh_blocks, retry_limit, flit_text(f)));
      if (record.net == int'(NET_REQ) && record.spilled && record.refill_blocks >= attempt_limit())
        error($sformatf("cycle %0d: refilled request presented after %0d blocks, limit %0d (%s)", cycle,
                        record.refill_blocks, retry_limit, flit_text(f)));
      if (record.last_block_cycle >= 0 && cycle - record.last_block_cycle <= backoff)
        error($sformatf("cycle %0d: request presented %0d cycles after its block, backoff %0d (%s)",
                        cycle, cycle - record.last_block_cycle, backoff, flit_text(f)));
      trace(record.port, cycle, {"presented ", flit_text(f)});
      if (record.presented_cycle < 0)
        record.presented_cycle = cycle;
      record.presentations++;
    endfunction

    function void blocked(flit_t f, longint cycle);
      mbm_record record;
      record = lookup(f, "dispatch blocked");
      if (record == null)
        return;
      if (record.spilled)
        record.refill_blocks++;
      else
        record.fresh_blocks++;
      record.last_block_cycle = cycle;
      last_blocked[record.port] = record;
      block_count++;
      trace(record.port, cycle, {"blocked ", flit_text(f)});
    endfunction

    // Take a message off its stream. At a dispatch, older unresolved requests
    // must end as a NAK or a drop. A NAK or a drop may overtake older requests.
    function void resolve(mbm_record record, bit at_dispatch, longint cycle);
      int          key;
      int          position;
      int unsigned older;
      key      = stream_key(record.port, record.net, record.src);
      position = -1;
      if (streams.exists(key)) begin
        for (int i = 0; i < streams[key].size() && position < 0; i++) begin
          if (streams[key][i] == record.serial)
            position = i;
        end
      end
      if (position < 0)
        return;
      if (!at_dispatch) begin
        streams[key].delete(position);
        return;
      end
      for (int i = 0; i < position; i++) begin
        older = streams[key][0];
        void'(streams[key].pop_front());
        if (record.net != int'(NET_REQ)) begin
          error($sformatf("cycle %0d: port %0d overtaken: serial %0d left before older serial %0d",
                          cycle, record.port, record.serial, older));
        end else begin
          if (records[older].fresh_blocks == 0 && !records[older].spilled)
            error($sformatf("cycle %0d: port %0d serial %0d dispatched ahead of serial %0d, which was never blocked or spilled",
                            cycle, record.port, record.serial, older));
          records[older].state = FLIT_SKIPPED;
        end
      end
      void'(streams[key].pop_front());
    endfunction

    function void dispatched(int channel, flit_t f, longint cycle);
      mbm_record record;
      int        expected_channel;
      record = lookup(f, "dispatch");
      if (record == null)
        return;
      expected_channel = (record.net == int'(NET_RSP)) ? CHANNEL_RSP : CHANNEL_REQ;
      if (channel != expected_channel)
        error($sformatf("cycle %0d: flit on the wrong dispatch channel (%s)", cycle, flit_text(f)));
      if (record.state != FLIT_SENT) begin
        error($sformatf("cycle %0d: flit dispatched in state %s (%s)", cycle, record.state.name(),
                        flit_text(f)));
        return;
      end
      if (record.write_error)
        error($sformatf("cycle %0d: request dispatched after its spill write failed (%s)", cycle,
                        flit_text(f)));
      trace(record.port, cycle, {"dispatched ", flit_text(f)});
      resolve(record, 1, cycle);
      open_count--;
      record.state            = FLIT_DISPATCHED;
      record.dispatched_cycle = cycle;
      in_port[record.port][record.net]--;
      dispatched_count[channel]++;
      if (record.net == int'(NET_RSP))
        slots_in_use--;
      if (record.spilled)
        refill_count++;
    endfunction

    function void slot_released();
      slots_in_use--;
      release_count++;
    endfunction

    // ------------------------------------------------------------------
    // Egress
    // ------------------------------------------------------------------

    function flit_t nak_of(flit_t request);
      flit_t f;
      f                    = request;
      f[NET_MSB:NET_LSB]   = NET_RSP;
      f[SRC_MSB:SRC_LSB]   = flit_dst(request);
      f[DST_MSB:DST_LSB]   = flit_src(request);
      f[TYPE_MSB:TYPE_LSB] = TYPE_NAK;
      return f;
    endfunction

    function void nak(int port, flit_t f, longint cycle);
      int          key;
      int unsigned serial;
      mbm_record   record;
      flit_t       request;
      bit          allowed;
      key = tag_key(port, int'(flit_dst(f)), int'(flit_tag(f)));
      if (!tags.exists(key)) begin
        error($sformatf("cycle %0d: port %0d NAK matches no request (%h)", cycle, port, f));
        return;
      end
      serial  = tags[key];
      record  = records[serial];
      request = record.flit;
      trace(port, cycle, {"NAK of ", flit_text(request)});
      if (f !== nak_of(request))
        error($sformatf("cycle %0d: port %0d NAK format: expected %h from %s, seen %h", cycle, port,
                        nak_of(request), flit_text(request), f));
      if (record.state != FLIT_SENT && record.state != FLIT_SKIPPED) begin
        error($sformatf("cycle %0d: port %0d NAK for a request in state %s (%s)", cycle, port,
                        record.state.name(), flit_text(request)));
        return;
      end
      // A refilled request counts its attempts afresh in the refill buffer
      if (record.spilled)
        allowed = record.write_error || record.refill_blocks >= attempt_limit();
      else
        allowed = record.fresh_blocks >= attempt_limit();
      if (!allowed)
        error($sformatf("cycle %0d: port %0d NAK of a request blocked %0d+%0d times, limit %0d (%s)", cycle,
                        port, record.fresh_blocks, record.refill_blocks, retry_limit, flit_text(request)));
      resolve(record, 0, cycle);
      open_count--;
      record.state = FLIT_NAKED;
      in_port[record.port][record.net]--;
      slots_in_use--;
      nak_count++;
    endfunction

    // ------------------------------------------------------------------
    // Rings in memory
    // ------------------------------------------------------------------

    function int ring_port(int unsigned address, output int index);
      for (int p = 0; p < PORTS; p++) begin
        if (ring_size[p] > 0 && address >= ring_base[p] && address < ring_base[p] + 16 * ring_size[p]) begin
          index = (address - ring_base[p]) / 16;
          return p;
        end
      end
      index = -1;
      return -1;
    endfunction

    // Failed entries ahead of every unread entry, which their SKIP beats free
    function int free_failed(int port);
      int count;
      count = 0;
      while (ring_entries[port].size() > 0 && ring_entries[port][0].answered && !ring_entries[port][0].okay) begin
        void'(ring_entries[port].pop_front());
        count++;
      end
      return count;
    endfunction

    function void ring_write(int unsigned address, flit_t f, longint cycle);
      int            port;
      int            index;
      mbm_record     record;
      mbm_ring_entry entry;
      port = ring_port(address, index);
      if (port < 0 || address[3:0] != 4'h0) begin
        error($sformatf("cycle %0d: spill write to %h is outside every ring", cycle, address));
        return;
      end
      if (ring_next_write[port] >= 0 && index != ring_next_write[port])
        error($sformatf("cycle %0d: port %0d spill write to entry %0d, expected entry %0d", cycle, port,
                        index, ring_next_write[port]));
      ring_next_write[port] = (index + 1) % ring_size[port];
      // A failed entry at the head is freed by its SKIP beat, which no read shows
      skip_freed[port] += free_failed(port);
      if (skip_freed[port] > 0 && ring_entries[port].size() + skip_freed[port] >= ring_size[port])
        skip_reuses++;
      if (ring_entries[port].size() >= ring_size[port])
        error($sformatf("cycle %0d: port %0d spill write into a full ring of %0d", cycle, port,
                        ring_size[port]));
      record = lookup(f, "spill write");
      trace(port, cycle, $sformatf("spill write entry %0d %s", index, flit_text(f)));
      ring_answer_port.push_back(port);
      entry = new();
      entry.index = index;
      entry.serial = (record == null) ? 0 : record.serial;
      ring_entries[port].push_back(entry);
      if (record == null)
        return;
      if (record.net != int'(NET_REQ) || record.port != port)
        error($sformatf("cycle %0d: port %0d ring holds a flit of port %0d (%s)", cycle, port,
                        record.port, flit_text(f)));
      if (record.state != FLIT_SENT)
        error($sformatf("cycle %0d: spilled flit in state %s (%s)", cycle, record.state.name(),
                        flit_text(f)));
      if (record.spilled)
        error($sformatf("cycle %0d: request spilled twice (%s)", cycle, flit_text(f)));
      record.spilled = 1;
      spill_count++;
    endfunction

    function void ring_write_answer(bit okay, longint cycle);
      int port;
      if (ring_answer_port.size() == 0) begin
        error($sformatf("cycle %0d: write response with no write outstanding", cycle));
        return;
      end
      port = ring_answer_port[0];
      void'(ring_answer_port.pop_front());
      for (int i = 0; i < ring_entries[port].size(); i++) begin
        if (!ring_entries[port][i].answered) begin
          ring_entries[port][i].answered = 1;
          ring_entries[port][i].okay     = okay;
          trace(port, cycle, $sformatf("write response entry %0d serial %0d okay %0d", ring_entries[port][i].index,
                                       ring_entries[port][i].serial, okay));
          if (!okay && records.exists(ring_entries[port][i].serial))
            records[ring_entries[port][i].serial].write_error = 1;
          break;
        end
      end
    endfunction

    // A refill read must take the oldest entry whose write was answered OKAY
    function void ring_read(int unsigned address, longint cycle);
      int port;
      int index;
      port = ring_port(address, index);
      if (port < 0) begin
        error($sformatf("cycle %0d: refill read of %h is outside every ring", cycle, address));
        return;
      end
      void'(free_failed(port));
      skip_freed[port] = 0;
      if (ring_entries[port].size() == 0 || !ring_entries[port][0].answered) begin
        error($sformatf("cycle %0d: port %0d refill read of entry %0d before its write was answered",
                        cycle, port, index));
        return;
      end
      trace(port, cycle, $sformatf("refill read entry %0d serial %0d", index, ring_entries[port][0].serial));
      if (ring_entries[port][0].index != index)
        error($sformatf("cycle %0d: port %0d refill read of entry %0d, expected entry %0d", cycle,
                        port, index, ring_entries[port][0].index));
      void'(ring_entries[port].pop_front());
    endfunction

    // Read error: the entry is dropped and its slot returned
    function void ring_read_error(int unsigned serial, longint cycle);
      mbm_record record;
      if (!records.exists(serial))
        return;
      record = records[serial];
      if (record.state != FLIT_SENT && record.state != FLIT_SKIPPED)
        return;
      record.read_error = 1;
      trace(record.port, cycle, {"read error ", flit_text(record.flit)});
      resolve(record, 0, cycle);
      open_count--;
      record.state = FLIT_DROPPED;
      in_port[record.port][record.net]--;
      slots_in_use--;
      drop_count++;
    endfunction

    function int ring_in_use(int port);
      return ring_entries[port].size();
    endfunction

    function int rings_in_use();
      int count;
      count = 0;
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < ring_entries[p].size(); i++) begin
          if (!ring_entries[p][i].answered || ring_entries[p][i].okay)
            count++;
        end
      end
      return count;
    endfunction

    // ------------------------------------------------------------------
    // Credits and slots
    // ------------------------------------------------------------------

    function void check_cycle(longint cycle);
      int held;
      int limit [NETWORKS];
      limit[NET_REQ] = REQ_REGION;
      limit[NET_FWD] = FWD_REGION;
      limit[NET_RSP] = RSP_REGION;
      held = 0;
      for (int p = 0; p < PORTS; p++) begin
        held += credits[p][NET_REQ];
        if (credits[p][NET_REQ] > SLOT_QUOTA)
          error($sformatf("cycle %0d: port %0d link partner holds %0d request credits, quota %0d",
                          cycle, p, credits[p][NET_REQ], SLOT_QUOTA));
        for (int n = 1; n < NETWORKS; n++) begin
          if (credits[p][n] + in_port[p][n] > limit[n] + SLOT_SLACK)
            error($sformatf("cycle %0d: port %0d network %0d: %0d credits and %0d queued exceed the region of %0d",
                            cycle, p, n, credits[p][n], in_port[p][n], limit[n]));
        end
      end
      if (held + slots_in_use > REPLY_SLOTS + SLOT_SLACK)
        error($sformatf("cycle %0d: %0d request credits and %0d slots in use exceed the pool of %0d",
                        cycle, held, slots_in_use, REPLY_SLOTS));
      if (slots_in_use < 0)
        error($sformatf("cycle %0d: slot count below zero", cycle));
    endfunction

    // ------------------------------------------------------------------
    // End of run
    // ------------------------------------------------------------------

    function int unresolved();
      int count;
      count = 0;
      foreach (records[serial]) begin
        if (records[serial].state == FLIT_SENT || records[serial].state == FLIT_SKIPPED)
          count++;
      end
      return count;
    endfunction

    function void final_check();
      int shown;
      shown = 0;
      foreach (records[serial]) begin
        mbm_record record;
        record = records[serial];
        if (record.state == FLIT_SENT || record.state == FLIT_SKIPPED) begin
          if (shown < 10)
            error($sformatf("port %0d message never left (%s, %s, sent in cycle %0d, blocked %0d+%0d)",
                            record.port, record.state.name(), flit_text(record.flit),
                            record.sent_cycle, record.fresh_blocks, record.refill_blocks));
          else
            errors++;
          shown++;
        end
      end
      $display("MODEL sent %0d/%0d/%0d dispatched %0d/%0d naks %0d drops %0d spills %0d refills %0d blocks %0d releases %0d",
               sent_count[0], sent_count[1], sent_count[2], dispatched_count[0], dispatched_count[1],
               nak_count, drop_count, spill_count, refill_count, block_count, release_count);
    endfunction

  endclass

endpackage
