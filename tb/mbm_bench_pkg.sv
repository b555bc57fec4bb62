// ------------------------------------------------------------------
// mbm_bench_pkg.sv : stimulus settings shared by the bench models
// ------------------------------------------------------------------

package mbm_bench_pkg;

  import mbm_pkg::*;
  import mbm_ref_pkg::*;

  localparam int EGRESS_CREDITS = 4;

  // Generator streams; link partner p takes stream p
  localparam int STREAM_ENGINE = 8;
  localparam int STREAM_MEMORY = 9;
  localparam int STREAM_APB    = 10;
  localparam int STREAM_TEST   = 11;

  function automatic int unsigned run_seed();
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    return seed;
  endfunction

  // The seed is read into a variable first. Verilator passed 0 to the
  // constructor when run_seed() was its argument.
  function automatic mbm_random stream_generator(int unsigned stream);
    mbm_random   generator;
    int unsigned seed;
    seed      = run_seed();
    generator = new(seed, stream);
    return generator;
  endfunction

  // FNV-1a over what the design drives out, for comparing runs
  class mbm_digest;
    longint          count;
    longint unsigned hash;

    function new();
      count = 0;
      hash  = 64'hCBF2_9CE4_8422_2325;
    endfunction

    function void fold_byte(logic [7:0] value);
      hash = (hash ^ {56'h0, value}) * 64'h0000_0100_0000_01B3;
    endfunction

    // One transfer: its kind, cycle, attributes and 128-bit value
    function void fold(logic [7:0] kind, longint cycle, logic [31:0] attributes, logic [127:0] value);
      count++;
      fold_byte(kind);
      for (int i = 0; i < 8; i++)
        fold_byte(8'(cycle >> (8 * i)));
      for (int i = 0; i < 4; i++)
        fold_byte(attributes[8 * i +: 8]);
      for (int i = 0; i < 16; i++)
        fold_byte(value[8 * i +: 8]);
    endfunction

    function string text();
      return $sformatf("%0d %016h", count, hash);
    endfunction
  endclass

  class mbm_reply_job;
    longint    due_cycle;
    int        port;
    mbm_record request;
  endclass

  class mbm_bench;

    bit          armed;
    bit          in_reset;
    longint      req_presented_cycle;
    longint      rsp_presented_cycle;

    // Link partners
    mbm_record   pending [int][$];
    mbm_record   bogus [int][$];
    mbm_record   with_pulse [int][$];
    int          ready_delay [PORTS];
    int          egress_return_delay [PORTS];
    bit          egress_exhausted [PORTS];
    int          generate_left [PORTS][NETWORKS];
    int          generate_percent [PORTS][NETWORKS];
    int          generate_queue [PORTS];
    bit [15:0]   source_mask [PORTS];
    int          send_percent [PORTS];
    longint      request_credit_cycles [int][$];

    // Protocol engine
    int          req_ready_percent;
    int          rsp_ready_percent;
    int          block_percent;
    bit [15:0]   block_sources [PORTS];
    int          block_serials [int unsigned];
    int          refill_block_count;
    bit          block_next_forward;
    bit          hold_replies;
    int          release_percent;
    int          release_delay_max;
    longint      release_due [$];
    bit          reply_same_port;
    int          reply_port;
    int          reply_delay_max;
    mbm_record   held_requests [$];
    mbm_reply_job reply_jobs [$];
    mbm_record   last_reply;
    int          release_pending;
    int          extra_releases;
    longint      accepted_requests [PORTS];

    // Memory
    int          write_latency_min;
    int          write_latency_max;
    int          read_latency_min;
    int          read_latency_max;
    int          aw_ready_percent;
    int          write_error_at [int];
    int          read_error_at [int];
    bit          read_error_garbage;
    int          writes_done;
    int          reads_done;
    bit [15:0]   never_spill [PORTS];
    int          inject_on_refill [PORTS];

    // Throughput window
    bit          measuring;
    longint      measured_cycles;
    longint      measured_flits;
    longint      measured_replies;

    function new();
      armed               = 0;
      in_reset            = 1;
      req_presented_cycle = -1;
      rsp_presented_cycle = -1;
      set_defaults();
    endfunction

    function void set_defaults();
      for (int p = 0; p < PORTS; p++) begin
        for (int n = 0; n < NETWORKS; n++)
          pending[lane(p, n)] = {};
        bogus[p]                 = {};
        with_pulse[p]            = {};
        request_credit_cycles[p] = {};
        ready_delay[p]         = 0;
        egress_return_delay[p] = 2;
        egress_exhausted[p]    = 0;
        generate_queue[p]      = 2;
        source_mask[p]         = 16'h0101 << p;
        send_percent[p]        = 100;
        block_sources[p]       = '0;
        never_spill[p]         = '0;
        inject_on_refill[p]    = 0;
        for (int n = 0; n < NETWORKS; n++) begin
          generate_left[p][n]    = 0;
          generate_percent[p][n] = 0;
        end
      end
      req_ready_percent  = 100;
      rsp_ready_percent  = 100;
      block_percent      = 0;
      refill_block_count = 0;
      block_next_forward = 0;
      hold_replies       = 0;
      release_percent    = 0;
      release_delay_max  = 0;
      extra_releases     = 0;
      reply_same_port    = 0;
      reply_port         = -1;
      reply_delay_max    = 3;
      write_latency_min  = 2;
      write_latency_max  = 6;
      read_latency_min   = 2;
      read_latency_max   = 8;
      aw_ready_percent   = 100;
      read_error_garbage = 0;
      writes_done        = 0;
      reads_done         = 0;
      measuring          = 0;
    endfunction

    // Core reset: the link layer and the memory port restart with it
    function void clear_traffic();
      for (int p = 0; p < PORTS; p++) begin
        pending[lane(p, NET_RSP)].delete();
        bogus[p].delete();
        with_pulse[p].delete();
        request_credit_cycles[p].delete();
      end
      held_requests.delete();
      reply_jobs.delete();
      release_due.delete();
      release_pending = 0;
      extra_releases  = 0;
    endfunction

    // Queues live in associative arrays, because pushes into a fixed array of
    // queues through a variable index were lost in the simulator
    function int lane(int port, int net);
      return port * NETWORKS + net;
    endfunction

    function int random_source(mbm_random rng, int port);
      int choice [$];
      for (int s = 0; s < 16; s++) begin
        if (source_mask[port][s])
          choice.push_back(s);
      end
      if (choice.size() == 0)
        return port;
      return choice[rng.range(choice.size() - 1)];
    endfunction

    function void queue_flit(mbm_record record);
      pending[lane(record.port, record.net)].push_back(record);
    endfunction

    function mbm_record queue_new(mbm_random rng, mbm_reference model, int port, int net, int src = -1);
      mbm_record record;
      int        dst;
      int        kind;
      if (src < 0)
        src = random_source(rng, port);
      dst    = rng.range(15);
      kind   = rng.range(14);
      record = model.create(rng, port, net, src, dst, kind);
      queue_flit(record);
      return record;
    endfunction

    function int pending_total();
      int count;
      count = 0;
      for (int p = 0; p < PORTS; p++) begin
        count += bogus[p].size() + with_pulse[p].size();
        for (int n = 0; n < NETWORKS; n++)
          count += pending[lane(p, n)].size() + generate_left[p][n];
      end
      return count + reply_jobs.size() + release_pending + release_due.size();
    endfunction

    function void stop_generation();
      for (int p = 0; p < PORTS; p++) begin
        for (int n = 0; n < NETWORKS; n++)
          generate_left[p][n] = 0;
      end
    endfunction

    // Replies go to another port unless told otherwise
    function void schedule_reply(mbm_random rng, mbm_record request, longint cycle);
      mbm_reply_job job;
      job = new();
      job.request   = request;
      job.due_cycle = cycle + 1 + rng.range(reply_delay_max);
      if (reply_port >= 0)
        job.port = reply_port;
      else if (reply_same_port)
        job.port = request.port;
      else
        job.port = (request.port + 1 + rng.range(PORTS - 2)) % PORTS;
      reply_jobs.push_back(job);
    endfunction

    function void release_held(mbm_random rng, int count, bit as_release, longint cycle);
      for (int i = 0; i < count && held_requests.size() > 0; i++) begin
        mbm_record request;
        request = held_requests[0];
        void'(held_requests.pop_front());
        if (as_release)
          release_pending++;
        else
          schedule_reply(rng, request, cycle);
      end
    endfunction

  endclass

  mbm_reference model;
  mbm_bench     bench;

endpackage
