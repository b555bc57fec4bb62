// ------------------------------------------------------------------
// mbm_engine_model.sv : protocol engine model on both dispatch channels
// ------------------------------------------------------------------

module mbm_engine_model (
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,
  input  logic         req_valid,
  output logic         req_ready,
  output logic         req_block,
  input  logic [127:0] req_flit,
  output logic         slot_release,
  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [127:0] rsp_flit
);

  import mbm_pkg::*;
  import mbm_ref_pkg::*;
  import mbm_bench_pkg::*;

  mbm_random rng;
  flit_t req_shown;
  flit_t rsp_shown;
  bit    req_open;
  bit    rsp_open;

  initial begin
    rng                 = stream_generator(STREAM_ENGINE);
    req_ready           = 1'b0;
    req_block           = 1'b0;
    rsp_ready           = 1'b0;
    slot_release        = 1'b0;
    req_open            = 0;
    rsp_open            = 0;
    req_shown           = '0;
    rsp_shown           = '0;
  end

  function automatic bit want_block(flit_t f);
    int unsigned serial;
    mbm_record   record;
    serial = flit_serial(f);
    if (!model.records.exists(serial))
      return 0;
    record = model.records[serial];
    if (record.net == int'(NET_FWD))
      return bench.block_next_forward;
    if (record.net != int'(NET_REQ))
      return 0;
    if (record.spilled)
      return record.refill_blocks < bench.refill_block_count;
    if (bench.block_serials.exists(serial))
      return record.fresh_blocks < bench.block_serials[serial];
    if (bench.block_sources[record.port][record.src])
      return 1;
    return rng.range(99) < bench.block_percent;
  endfunction

  function automatic void accept(int channel, flit_t f);
    int unsigned serial;
    mbm_record   record;
    model.dispatched(channel, f, cycle);
    serial = flit_serial(f);
    if (!model.records.exists(serial))
      return;
    record = model.records[serial];
    if (record.net != int'(NET_REQ))
      return;
    bench.accepted_requests[record.port]++;
    if (bench.hold_replies)
      bench.held_requests.push_back(record);
    else if (rng.range(99) < bench.release_percent) begin
      if (bench.release_delay_max > 0)
        bench.release_due.push_back(cycle + longint'(rng.range(bench.release_delay_max)));
      else
        bench.release_pending++;
    end else
      bench.schedule_reply(rng, record, cycle);
  endfunction

  // Decide in the second half of the cycle, once the flit shown is known
  always @(negedge clk) begin
    if (!rst_n || bench == null || !bench.armed || bench.in_reset) begin
      req_ready = 1'b0;
      req_block = 1'b0;
      rsp_ready = 1'b0;
    end else begin
      if (req_valid) begin
        if (!req_open) begin
          model.presented(CHANNEL_REQ, req_flit, cycle);
          req_shown           = req_flit;
          req_open            = 1;
          bench.req_presented_cycle = cycle;
        end else if (req_flit !== req_shown) begin
          model.error($sformatf("cycle %0d: dispatch_req_flit changed before it was taken", cycle));
          req_shown = req_flit;
        end
      end else if (req_open) begin
        model.error($sformatf("cycle %0d: dispatch_req_valid fell before the flit was taken", cycle));
        req_open = 0;
      end
      req_block = req_valid && want_block(req_flit);
      req_ready = rng.range(99) < bench.req_ready_percent;

      if (rsp_valid) begin
        if (!rsp_open) begin
          model.presented(CHANNEL_RSP, rsp_flit, cycle);
          rsp_shown           = rsp_flit;
          rsp_open            = 1;
          bench.rsp_presented_cycle = cycle;
        end else if (rsp_flit !== rsp_shown) begin
          model.error($sformatf("cycle %0d: dispatch_rsp_flit changed before it was taken", cycle));
          rsp_shown = rsp_flit;
        end
      end else if (rsp_open) begin
        model.error($sformatf("cycle %0d: dispatch_rsp_valid fell before the flit was taken", cycle));
        rsp_open = 0;
      end
      rsp_ready = rng.range(99) < bench.rsp_ready_percent;

      // Replies that fell due enter the link partner of the replying port.
      // They are queued at the falling edge, because a queue filled at the
      // rising edge raced the partner's own block there.
      for (int i = 0; i < bench.reply_jobs.size(); i++) begin
        mbm_reply_job job;
        mbm_record    reply;
        int           src;
        int           kind;
        job = bench.reply_jobs[i];
        if (job.due_cycle < cycle) begin
          src   = bench.random_source(rng, job.port);
          kind  = rng.range(15);
          reply = model.create(rng, job.port, int'(NET_RSP), src, job.request.src, kind,
                               int'(flit_tag(job.request.flit)));
          bench.queue_flit(reply);
          bench.last_reply = reply;
          bench.reply_jobs.delete(i);
          i--;
        end
      end
    end
  end

  always @(posedge clk) begin
    slot_release <= 1'b0;
    if (!rst_n || bench == null || !bench.armed || bench.in_reset) begin
      req_open = 0;
      rsp_open = 0;
    end else begin
      int taken;
      taken = 0;

      // Request and forward channel
      if (req_valid && req_block) begin
        if (flit_net(req_flit) == NET_FWD) begin
          bench.block_next_forward = 0;
          model.forward_blocked    = 1;
          accept(CHANNEL_REQ, req_flit);
          taken++;
        end else begin
          model.blocked(req_flit, cycle);
        end
        req_open = 0;
      end else if (req_valid && req_ready) begin
        accept(CHANNEL_REQ, req_flit);
        taken++;
        req_open = 0;
      end

      // Reply channel
      if (rsp_valid && rsp_ready) begin
        accept(CHANNEL_RSP, rsp_flit);
        taken++;
        rsp_open = 0;
        if (bench.measuring)
          bench.measured_replies++;
      end

      if (bench.measuring) begin
        bench.measured_cycles++;
        bench.measured_flits += taken;
      end

      // Releases that fell due
      for (int i = 0; i < bench.release_due.size(); i++) begin
        if (bench.release_due[i] <= cycle) begin
          bench.release_pending++;
          bench.release_due.delete(i);
          i--;
        end
      end

      // Completions with no reply return their slot here
      if (bench.release_pending > 0) begin
        bench.release_pending--;
        slot_release <= 1'b1;
        model.slot_released();
      end else if (bench.extra_releases > 0) begin
        // Owed by no request, so the model's slot count is left alone
        bench.extra_releases--;
        slot_release <= 1'b1;
      end
    end
  end

endmodule
