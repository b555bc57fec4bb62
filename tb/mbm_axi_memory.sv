// ------------------------------------------------------------------
// mbm_axi_memory.sv : AXI4 memory slave with response injection
// ------------------------------------------------------------------

module mbm_axi_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,
  input  logic [3:0]   awid,
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awvalid,
  output logic         awready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,
  input  logic [3:0]   arid,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arvalid,
  output logic         arready,
  output logic [3:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  import mbm_pkg::*;
  import mbm_ref_pkg::*;
  import mbm_bench_pkg::*;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef struct {
    longint       due;
    logic [1:0]   resp;
    logic [127:0] data;
    int unsigned  serial;
  } response_t;

  mbm_random    rng;
  logic [127:0] memory [int unsigned];
  int unsigned  aw_queue [$];
  logic [127:0] w_queue [$];
  response_t    b_queue [$];
  response_t    r_queue [$];

  bit           aw_waiting;
  bit           w_waiting;
  bit           ar_waiting;
  logic [31:0]  aw_last;
  logic [127:0] w_last;
  logic [31:0]  ar_last;
  mbm_record    injected [$];

  initial begin
    rng        = stream_generator(STREAM_MEMORY);
    awready    = 1'b0;
    wready     = 1'b0;
    arready    = 1'b0;
    bvalid     = 1'b0;
    rvalid     = 1'b0;
    bid        = '0;
    bresp      = '0;
    rid        = '0;
    rdata      = '0;
    rresp      = '0;
    rlast      = 1'b0;
    aw_waiting = 0;
    w_waiting  = 0;
    ar_waiting = 0;
  end

  function automatic longint latency(int low, int high);
    return longint'(rng.range(high, low));
  endfunction

  always @(posedge clk) begin
    if (!rst_n || bench == null || !bench.armed || bench.in_reset) begin
      awready    <= 1'b0;
      wready     <= 1'b0;
      arready    <= 1'b0;
      bvalid     <= 1'b0;
      rvalid     <= 1'b0;
      aw_waiting = 0;
      w_waiting  = 0;
      ar_waiting = 0;
      aw_queue.delete();
      w_queue.delete();
      b_queue.delete();
      r_queue.delete();
    end else begin

      // Held requests must not change
      if (aw_waiting && (!awvalid || awaddr !== aw_last))
        model.error($sformatf("cycle %0d: AW changed or fell before awready", cycle));
      if (w_waiting && (!wvalid || wdata !== w_last))
        model.error($sformatf("cycle %0d: W changed or fell before wready", cycle));
      if (ar_waiting && (!arvalid || araddr !== ar_last))
        model.error($sformatf("cycle %0d: AR changed or fell before arready", cycle));
      aw_waiting = awvalid && !awready;
      w_waiting  = wvalid && !wready;
      ar_waiting = arvalid && !arready;
      aw_last    = awaddr;
      w_last     = wdata;
      ar_last    = araddr;

      // Write address and data
      if (awvalid && awready) begin
        if (awid != 0 || awlen != 0 || awsize != 3'd4 || awburst != 2'd1)
          model.error($sformatf("cycle %0d: AW id %0d len %0d size %0d burst %0d", cycle, awid, awlen,
                                awsize, awburst));
        aw_queue.push_back(awaddr);
      end
      if (wvalid && wready) begin
        if (wstrb != 16'hFFFF || !wlast)
          model.error($sformatf("cycle %0d: W strobes %h last %0d", cycle, wstrb, wlast));
        w_queue.push_back(wdata);
      end
      while (aw_queue.size() > 0 && w_queue.size() > 0) begin
        response_t    answer;
        int unsigned  address;
        logic [127:0] data;
        int           index;
        int           port;
        address = aw_queue[0];
        void'(aw_queue.pop_front());
        data    = w_queue[0];
        void'(w_queue.pop_front());
        memory[address] = data;
        model.ring_write(address, data, cycle);
        port = model.ring_port(address, index);
        if (port >= 0 && bench.never_spill[port][flit_src(data)])
          model.error($sformatf("cycle %0d: port %0d spilled a request of source %0d, which must not spill (%s)",
                                cycle, port, flit_src(data), flit_text(data)));
        bench.writes_done++;
        answer.due    = cycle + latency(bench.write_latency_min, bench.write_latency_max);
        answer.resp   = bench.write_error_at.exists(bench.writes_done) ? RESP_SLVERR : RESP_OKAY;
        answer.data   = '0;
        answer.serial = flit_serial(data);
        b_queue.push_back(answer);
      end

      // Write response
      if (bvalid && bready) begin
        model.ring_write_answer(bresp == RESP_OKAY, cycle);
        void'(b_queue.pop_front());
      end
      if (b_queue.size() > 0 && b_queue[0].due <= cycle) begin
        bvalid <= 1'b1;
        bresp  <= b_queue[0].resp;
        bid    <= '0;
      end else begin
        bvalid <= 1'b0;
        bresp  <= 2'(rng.word());
        bid    <= 4'(rng.word());
      end

      // Read address
      if (arvalid && arready) begin
        response_t    answer;
        int           index;
        int           port;
        logic [127:0] stored;
        if (arid != 0 || arlen != 0 || arsize != 3'd4 || arburst != 2'd1)
          model.error($sformatf("cycle %0d: AR id %0d len %0d size %0d burst %0d", cycle, arid, arlen,
                                arsize, arburst));
        model.ring_read(araddr, cycle);
        bench.reads_done++;
        stored = memory.exists(araddr) ? memory[araddr] : '0;
        answer.due    = cycle + latency(bench.read_latency_min, bench.read_latency_max);
        answer.resp   = bench.read_error_at.exists(bench.reads_done) ? RESP_SLVERR : RESP_OKAY;
        answer.serial = flit_serial(stored);
        answer.data   = stored;
        if (answer.resp != RESP_OKAY && bench.read_error_garbage) begin
          answer.data = rng.wide_word();
          answer.data[SRC_MSB:SRC_LSB] = flit_src(stored) ^ 4'h8;
          answer.data[NET_MSB:NET_LSB] = NET_REQ;
        end
        r_queue.push_back(answer);

        // Next request of the same source while the read is out
        port = model.ring_port(araddr, index);
        if (port >= 0 && bench.inject_on_refill[port] > 0) begin
          mbm_record record;
          int        dst;
          int        kind;
          bench.inject_on_refill[port]--;
          dst    = rng.range(15);
          kind   = rng.range(14);
          record = model.create(rng, port, int'(NET_REQ), int'(flit_src(stored)), dst, kind);
          injected.push_back(record);
        end
      end

      // Read data
      if (rvalid && rready) begin
        if (rresp != RESP_OKAY)
          model.ring_read_error(r_queue[0].serial, cycle);
        void'(r_queue.pop_front());
      end
      if (r_queue.size() > 0 && r_queue[0].due <= cycle) begin
        rvalid <= 1'b1;
        rdata  <= r_queue[0].data;
        rresp  <= r_queue[0].resp;
        rid    <= '0;
        rlast  <= 1'b1;
      end else begin
        rvalid <= 1'b0;
        rdata  <= rng.wide_word();
        rresp  <= 2'(rng.word());
        rid    <= 4'(rng.word());
        rlast  <= 1'(rng.word());
      end

      // Ready signals
      awready <= rng.range(99) < bench.aw_ready_percent;
      wready  <= rng.range(99) < bench.aw_ready_percent;
      arready <= rng.range(99) < bench.aw_ready_percent;
    end
  end

  // Requests made at a read go to the link partner at the falling edge.
  // Pushed at the rising edge, they raced the partner's own block there.
  always @(negedge clk) begin
    if (!rst_n || bench == null || !bench.armed || bench.in_reset) begin
      injected.delete();
    end else begin
      foreach (injected[i])
        bench.pending[bench.lane(injected[i].port, NET_REQ)].push_front(injected[i]);
      injected.delete();
    end
  end

endmodule
