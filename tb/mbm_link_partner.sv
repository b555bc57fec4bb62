// ------------------------------------------------------------------
// mbm_link_partner.sv : link layer model of one port
// ------------------------------------------------------------------

module mbm_link_partner #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,
  output logic [127:0] rx_flit,
  output logic         rx_valid,
  output logic         rx_ready,
  input  logic [2:0]   rx_credit,
  input  logic [127:0] tx_flit,
  input  logic         tx_valid,
  output logic         tx_credit
);

  import mbm_pkg::*;
  import mbm_ref_pkg::*;
  import mbm_bench_pkg::*;

  mbm_random rng;

  int     ready_wait;
  int     egress_held;
  int     egress_initial;
  bit     link_started;
  int     next_network;
  longint egress_returns [$];

  initial begin
    rng            = stream_generator(PORT);
    rx_flit        = '0;
    rx_valid       = 1'b0;
    rx_ready       = 1'b0;
    tx_credit      = 1'b0;
    ready_wait     = 0;
    egress_held    = 0;
    egress_initial = 0;
    link_started   = 0;
    next_network   = 0;
  end

  function automatic int region(int net);
    if (net == int'(NET_REQ))
      return SLOT_QUOTA;
    if (net == int'(NET_FWD))
      return FWD_REGION;
    return RSP_REGION;
  endfunction

  always @(posedge clk) begin
    if (!rst_n || bench == null || bench.in_reset) begin
      rx_valid       <= 1'b0;
      rx_ready       <= 1'b0;
      tx_credit      <= 1'b0;
      rx_flit        <= '0;
      ready_wait     = (bench == null) ? 0 : bench.ready_delay[PORT];
      egress_held    = 0;
      egress_initial = 0;
      link_started   = 0;
      egress_returns.delete();
    end else if (bench.armed) begin
      mbm_record record;
      bit        sending;
      bit        credit_out;

      // Credits returned by the port
      for (int n = 0; n < NETWORKS; n++) begin
        if (rx_credit[n]) begin
          if (!rx_ready)
            model.error($sformatf("cycle %0d: port %0d credit of network %0d while link_rx_ready is 0",
                                  cycle, PORT, n));
          model.credits[PORT][n]++;
          link_started = 1;
          if (n == int'(NET_REQ))
            bench.request_credit_cycles[PORT].push_back(cycle);
          if (model.credits[PORT][n] > region(n))
            model.error($sformatf("cycle %0d: port %0d holds %0d credits of network %0d, limit %0d",
                                  cycle, PORT, model.credits[PORT][n], n, region(n)));
        end
      end

      // NAKs on the egress channel
      if (tx_valid) begin
        if (egress_held <= 0)
          model.error($sformatf("cycle %0d: port %0d NAK sent without an egress credit", cycle, PORT));
        egress_held--;
        if (egress_held == 0)
          bench.egress_exhausted[PORT] = 1;
        model.nak(PORT, tx_flit, cycle);
        egress_returns.push_back(cycle + bench.egress_return_delay[PORT]);
      end

      // Egress credits, the first ones once the port is seen out of reset
      credit_out = 1'b0;
      if (link_started && egress_initial < EGRESS_CREDITS) begin
        egress_initial++;
        credit_out = 1'b1;
      end else if (egress_returns.size() > 0 && egress_returns[0] <= cycle) begin
        void'(egress_returns.pop_front());
        credit_out = 1'b1;
      end
      if (credit_out)
        egress_held++;
      tx_credit <= credit_out;

      // New traffic
      for (int n = 0; n < 2; n++) begin
        if (bench.generate_left[PORT][n] > 0 && bench.pending[bench.lane(PORT, n)].size() < bench.generate_queue[PORT]
            && rng.range(99) < bench.generate_percent[PORT][n]) begin
          void'(bench.queue_new(rng, model, PORT, n));
          bench.generate_left[PORT][n]--;
        end
      end

      // One flit per cycle, round robin over networks with credit. Queue heads
      // are read before the pop, since a pop of a handle queue returned null.
      sending = 1'b0;
      if (bench.bogus[PORT].size() > 0) begin
        record  = bench.bogus[PORT][0];
        void'(bench.bogus[PORT].pop_front());
        sending = 1'b1;
      end else if (bench.with_pulse[PORT].size() > 0) begin
        // Sent on the credit of a pulse in its own cycle, which the count
        // takes back at the next edge
        record  = bench.with_pulse[PORT][0];
        void'(bench.with_pulse[PORT].pop_front());
        model.credits[PORT][record.net]--;
        sending = 1'b1;
      end else if (rng.range(99) < bench.send_percent[PORT]) begin
        for (int k = 0; k < NETWORKS && !sending; k++) begin
          int n;
          n = (next_network + k) % NETWORKS;
          if (bench.pending[bench.lane(PORT, n)].size() > 0 && model.credits[PORT][n] > 0) begin
            record = bench.pending[bench.lane(PORT, n)][0];
            void'(bench.pending[bench.lane(PORT, n)].pop_front());
            model.credits[PORT][n]--;
            next_network = (n + 1) % NETWORKS;
            sending = 1'b1;
          end
        end
      end
      if (sending) begin
        model.sent(record, cycle + 1);
        rx_flit  <= record.flit;
        rx_valid <= 1'b1;
      end else begin
        rx_flit  <= rng.wide_word();
        rx_valid <= 1'b0;
      end

      // Link layer ready after its own start-up delay
      if (ready_wait > 0)
        ready_wait--;
      rx_ready <= (ready_wait == 0);
    end
  end

endmodule
