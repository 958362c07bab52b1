`timescale 1ns/1ps

module salmon_checker (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         dsp_valid,
  input logic         dsp_erasure,
  input logic [927:0] dsp_block,
  input logic         retx_valid,
  input logic [11:0]  retx_seq
);

  import salmon_ref_pkg::*;
  import salmon_tb_pkg::*;

  int reset_edges = 0;
  int release_edges = 100;
  bit reset_seen = 0;
  bit reset_acted = 0;

  // reset window seen from the pins
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_edges++;
      release_edges = 0;
      reset_seen = 1;
      if (reset_edges >= 4)
        reset_acted = 1;
    end else begin
      reset_edges = 0;
      if (release_edges < 100)
        release_edges++;
    end
  end

  // The reset synchronizer acts by the fourth edge and releases after the fourth
  // or fifth, so outputs are judged quiet from the fourth edge of a reset to the
  // fourth edge after its release.
  function automatic bit outputs_quiet();
    if (!core_rst_n)
      return reset_edges >= 4;
    return reset_seen && release_edges <= 4;
  endfunction

  function automatic void check_block(output seq_t s);
    if (dsp_erasure) begin
      s = '0;
      if (dsp_block != '0)
        report_error($sformatf("erasure with nonzero block after number %0d", chk_last));
      return;
    end
    s = block_seq(dsp_block);
    if (!block_tagged(dsp_block) || dsp_block != expected_block(s))
      report_error($sformatf("block does not match number %0d (after %0d): samples 0..3 %h", s, chk_last, dsp_block[31:0]));
  endfunction

  function automatic void release_block();
    seq_t s;
    seq_t next;
    string verdict;
    longint gap;
    int latency;
    check_block(s);
    chk_dsp_total++;
    if (verbose && dsp_erasure)
      $display("%0.3f ns: erasure after %0d", $realtime, chk_last);
    if (dsp_erasure)
      erasures_seen++;
    else
      data_released++;

    if (!chk_identified) begin
      if (dsp_erasure) begin
        chk_startup_erasures++;
        return;
      end
      chk_identified = 1;
      chk_last = s;
      $display("%0.3f ns: first block is number %0d", $realtime, s);
    end else begin
      next = chk_last + 12'd1;
      if (!dsp_erasure && s != next) begin
        if (chk_resync) begin
          chk_resyncs++;
          $display("%0.3f ns: sequence resumes at %0d after %0d", $realtime, s, chk_last);
        end else begin
          report_error($sformatf("number %0d released, expected %0d", s, next));
        end
        next = s;
      end
      chk_last = next;
    end

    if (!(chk_resync && dsp_erasure)) begin
      verdict = release_verdict(chk_last, dsp_erasure);
      if (verdict != "")
        report_error(verdict);
    end

    gap = release_cycle[chk_last - 12'd1] >= 0 ? core_cycle - release_cycle[chk_last - 12'd1] : -1;
    if (dsp_erasure && timer_release[chk_last]) begin
      $display("%0.3f ns: number %0d erased %0d cycles after %0d", $realtime, chk_last, gap, chk_last - 12'd1);
      if (gap < timer_low || gap > timer_high)
        report_error($sformatf("number %0d erased %0d cycles after its predecessor, expected %0d to %0d",
                               chk_last, gap, timer_low, timer_high));
    end
    if (dsp_erasure && fast_erasure[chk_last[1:0]] && !chk_resync && (gap < 0 || gap > fast_erasure_cycles))
      report_error($sformatf("number %0d of a disabled module erased %0d cycles after its predecessor", chk_last, gap));

    if (!dsp_erasure && latency_on && last_word_ns[chk_last] >= 0.0) begin
      latency = int'($ceil((core_edge_ns - last_word_ns[chk_last]) / period_ns - 0.001));
      if (verbose)
        $display("%0.3f ns: number %0d, %0.3f core periods from its last word", $realtime, chk_last,
                 (core_edge_ns - last_word_ns[chk_last]) / period_ns);
      latency_flits++;
      if (latency > latency_worst)
        latency_worst = latency;
      if (latency < latency_best)
        latency_best = latency;
    end
    release_cycle[chk_last] = core_cycle;
    release_erasure[chk_last] = dsp_erasure;
  endfunction

  function automatic void take_request();
    request_t r;
    string verdict;
    seq_t s;
    s = retx_seq;
    requests_seen++;
    if (verbose)
      $display("%0.3f ns: request %0d, last released %0d", $realtime, s, chk_last);
    r.seq = s;
    r.cycle = core_cycle;
    request_log.push_back(r);
    verdict = request_verdict(s, core_cycle, chk_identified && !chk_resync, chk_last + 12'd1, $realtime);
    if (verdict != "")
      report_error(verdict);
    if (ignore_first[s])
      ignore_first[s] = 0;
    else if (!ignore_request[s] && sent[s])
      queue_retx(s);
  endfunction

  // nothing is judged before the first reset has acted, since the start state is arbitrary
  always @(negedge core_clk) begin
    if (clocks_running && reset_acted) begin
      if (outputs_quiet() && (dsp_valid || retx_valid))
        report_error("output valid while core reset is applied");
      if (!dsp_valid && dsp_erasure && idle_erasure_low)
        report_error("dsp_erasure without dsp_valid");
      if (dsp_valid && !outputs_quiet())
        release_block();
      if (retx_valid && !outputs_quiet())
        take_request();
    end
  end

endmodule
