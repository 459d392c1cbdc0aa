// Unit test of the AXI write master and burst tracker against FIFO and slave models.
module axi_master_tb;
  import dipladenia_pkg::*;

  localparam int PERIOD = 1250;
  localparam int FIFO_DEPTH = 64;
  localparam int DESCRIPTOR_DEPTH = 16;

  // RUN SETTINGS
  string test_name;
  int    seed;
  int    burst_total;
  int    frame_max;
  int    aw_ready_pct;
  int    w_ready_pct;
  int    write_pct;
  int    latency_min;
  int    latency_max;
  int    error_pct;
  bit    count_lag;
  bit    descriptor_first;
  int    clear_at;
  int    reset_at;
  int    stray_pct;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #(PERIOD / 2) clk = ~clk;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("FAIL cycle %0d: %s", cycle, what);
      end
    end
  endtask

  // DUT
  logic         dd_rd_valid = 1'b0;
  descriptor_t  dd_rd_data = '0;
  logic         dd_rd_ready;
  logic         df_rd_valid = 1'b0;
  logic [255:0] df_rd_data = '0;
  logic         df_rd_ready;
  logic [6:0]   df_rd_count = '0;
  logic         link_clear = 1'b0;
  logic         link_quiet;
  logic         axi_awvalid;
  logic         axi_awready = 1'b0;
  logic [5:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awlock;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic [3:0]   axi_awqos;
  logic         axi_wvalid;
  logic         axi_wready = 1'b0;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid = 1'b0;
  logic         axi_bready;
  logic [5:0]   axi_bid = '0;
  logic [1:0]   axi_bresp = '0;
  logic         frame_done;
  logic         axi_error;
  logic         frame_dropped;

  axi_write_master dut (.*);

  // BURSTS
  // Burst k belongs to frame frame_of[k], and its beat n carries {k, n}.
  descriptor_t burst_descriptor[$];
  int          frame_of[$];
  int          frame_bursts[$];
  int          frame_responses[$];
  int          frame_total;

  function automatic logic [255:0] beat_data(input int burst, input int beat);
    return {8{burst[23:0], beat[7:0]}};
  endfunction

  function automatic int beats_of(input int burst);
    return int'(burst_descriptor[burst].len) + 1;
  endfunction

  task automatic make_bursts(input int total, input int largest);
    int made;
    int frame;
    made = 0;
    frame = 0;
    while (made < total) begin
      int count;
      count = $urandom_range(1, largest);
      if (made + count > total) begin
        count = total - made;
      end
      frame_bursts.push_back(count);
      frame_responses.push_back(0);
      for (int i = 0; i < count; i++) begin
        descriptor_t d;
        d.addr = 32'h0010_0000 + 32'(made);
        d.len = 4'($urandom_range(0, 7));
        d.tag = TAG_BITS'(frame);
        d.last = (i == count - 1);
        d.awcache = 4'($urandom_range(0, 15));
        d.awprot = 3'($urandom_range(0, 7));
        d.awqos = 4'($urandom_range(0, 15));
        burst_descriptor.push_back(d);
        frame_of.push_back(frame);
        made++;
      end
      frame++;
    end
    frame_total = frame;
  endtask

  // WRITE SIDE MODEL
  // Beats and descriptors go in burst order, each descriptor before or after its data.
  logic [255:0] fifo_data[$];
  descriptor_t  descriptor_queue[$];
  int           write_burst = 0;
  int           write_beat = 0;
  int           descriptor_burst = 0;
  int           beats_written = 0;
  int           count_now = 0;
  int           count_late = 0;
  bit           writing = 1'b1;

  task automatic write_side();
    if (!writing) begin
      return;
    end
    if (descriptor_burst < burst_descriptor.size() && descriptor_queue.size() < DESCRIPTOR_DEPTH) begin
      bit data_ready;
      data_ready = descriptor_first ? (descriptor_burst <= write_burst) : (descriptor_burst < write_burst);
      if (data_ready && $urandom_range(0, 99) < 60) begin
        descriptor_queue.push_back(burst_descriptor[descriptor_burst]);
        descriptor_burst++;
      end
    end
    if (write_burst < burst_descriptor.size() && fifo_data.size() < FIFO_DEPTH
        && $urandom_range(0, 99) < write_pct) begin
      fifo_data.push_back(beat_data(write_burst, write_beat));
      beats_written++;
      write_beat++;
      if (write_beat == beats_of(write_burst)) begin
        write_beat = 0;
        write_burst++;
      end
    end
  endtask

  task automatic fifo_side();
    if (df_rd_valid && df_rd_ready) begin
      void'(fifo_data.pop_front());
    end
    if (dd_rd_valid && dd_rd_ready) begin
      void'(descriptor_queue.pop_front());
    end
    write_side();
    count_late = count_now;
    count_now = fifo_data.size();
    df_rd_valid <= (fifo_data.size() > 0);
    df_rd_data <= (fifo_data.size() > 0) ? fifo_data[0] : '0;
    df_rd_count <= 7'(count_lag ? count_late : count_now);
    dd_rd_valid <= (descriptor_queue.size() > 0);
    dd_rd_data <= (descriptor_queue.size() > 0) ? descriptor_queue[0] : '0;
  endtask

  // SLAVE MODEL
  typedef struct {
    int id;
    int burst;
    int due;
    int resp;
  } response_t;

  int          next_issue = 0;       // burst expected at the next new AW
  int          aw_burst[$];          // burst of each AW, in AW order
  int          aw_time[$];           // handshake cycle of each AW
  int          aw_id[$];
  int          aw_count = 0;
  bit          aw_waiting = 1'b0;
  logic [64:0] aw_payload;
  int          beats_presented = 0;
  bit          last_presented_last = 1'b1;
  int          w_index = 0;          // AW order index of the burst on W
  int          w_beat = 0;
  bit          w_waiting = 1'b0;
  logic [255:0] w_payload;
  int          w_done_time[$];
  bit          id_open[64];
  int          open_count = 0;
  int          open_peak = 0;
  int          bytes_moved = 0;

  task automatic slave();
    descriptor_t d;
    int burst;

    // AW channel
    if (axi_awvalid) begin
      if (aw_waiting) begin
        check(aw_payload == {axi_awid, axi_awaddr, axi_awlen, axi_awcache, axi_awprot, axi_awqos},
              "AW payload changed while waiting");
      end else begin
        check(next_issue < burst_descriptor.size(), "AW beyond the bursts written");
        aw_burst.push_back(next_issue);
        beats_presented += beats_of(next_issue);
        last_presented_last = burst_descriptor[next_issue].last;
        check(beats_written >= beats_presented, $sformatf("AW of burst %0d before its beats were written", next_issue));
        next_issue++;
      end
      burst = aw_burst[aw_burst.size() - 1];
      d = burst_descriptor[burst];
      check(axi_awaddr == {d.addr, 8'h00}, $sformatf("AW of burst %0d has address %h", burst, axi_awaddr));
      check(axi_awlen == {4'd0, d.len}, $sformatf("AW of burst %0d has length %0d", burst, axi_awlen));
      check(axi_awsize == 3'd5 && axi_awburst == 2'b01 && axi_awlock == 1'b0, "AW size, burst or lock");
      check(axi_awcache == d.awcache && axi_awprot == d.awprot && axi_awqos == d.awqos, "AW attributes");
      check(axi_awid < 6'(OUTSTANDING), "AWID out of range");
      if (axi_awready) begin
        check(!id_open[axi_awid], $sformatf("AWID %0d reused while open", axi_awid));
        id_open[axi_awid] = 1'b1;
        open_count++;
        if (open_count > open_peak) begin
          open_peak = open_count;
        end
        check(open_count <= OUTSTANDING, "more bursts open than OUTSTANDING");
        aw_time.push_back(cycle);
        aw_id.push_back(int'(axi_awid));
        aw_count++;
        aw_waiting = 1'b0;
      end else begin
        aw_waiting = 1'b1;
        aw_payload = {axi_awid, axi_awaddr, axi_awlen, axi_awcache, axi_awprot, axi_awqos};
      end
    end else begin
      check(!aw_waiting, "awvalid fell without awready");
      aw_waiting = 1'b0;
    end

    // W channel
    if (axi_wvalid) begin
      check(w_index < aw_burst.size(), "W beat before its AW");
      check(axi_wstrb == '1, "wstrb not all ones");
      if (w_waiting) begin
        check(w_payload == axi_wdata, "W data changed while waiting");
      end
      if (w_index < aw_burst.size()) begin
        burst = aw_burst[w_index];
        check(axi_wdata == beat_data(burst, w_beat), $sformatf("W data of burst %0d beat %0d", burst, w_beat));
        check(axi_wlast == (w_beat == beats_of(burst) - 1), $sformatf("wlast of burst %0d beat %0d", burst, w_beat));
      end
      if (axi_wready) begin
        bytes_moved += 32;
        w_waiting = 1'b0;
        if (axi_wlast) begin
          w_done_time.push_back(cycle);
          w_index++;
          w_beat = 0;
        end else begin
          w_beat++;
        end
      end else begin
        w_waiting = 1'b1;
        w_payload = axi_wdata;
      end
    end else begin
      check(!w_waiting, "wvalid fell without wready");
      w_waiting = 1'b0;
    end
  endtask

  // RESPONSES
  // A burst is answered after its AW and its last W beat, in any order.
  response_t waiting_list[$];
  response_t presented[$];
  int        response_next = 0;
  int        response_total = 0;
  int        error_total = 0;
  int        frames_complete = 0;
  int        errors_unreported = 0;

  // A stray response carries an ID that is not open (or beyond OUTSTANDING) and must change nothing.
  bit stray_q = 1'b0;
  int stray_total = 0;

  task automatic responder();
    if (axi_bvalid && axi_bready && stray_q) begin
      stray_q = 1'b0;
    end else if (axi_bvalid && axi_bready) begin
      response_t r;
      r = presented.pop_front();
      id_open[r.id] = 1'b0;
      open_count--;
      response_total++;
      if (r.resp != 0) begin
        errors_unreported++;
      end
      frame_responses[frame_of[r.burst]]++;
      if (frame_responses[frame_of[r.burst]] == frame_bursts[frame_of[r.burst]]) begin
        frames_complete++;
      end
    end

    while (response_next < w_done_time.size() && response_next < aw_time.size()) begin
      response_t r;
      r.id = aw_id[response_next];
      r.burst = aw_burst[response_next];
      // latency counts from the AW handshake
      r.due = aw_time[response_next] + $urandom_range(latency_min, latency_max);
      if (r.due <= w_done_time[response_next]) begin
        r.due = w_done_time[response_next] + 1;
      end
      r.resp = ($urandom_range(0, 99) < error_pct) ? 2 : 0;
      waiting_list.push_back(r);
      response_next++;
    end

    if (presented.size() == 0) begin
      int choice[$];
      foreach (waiting_list[i]) begin
        if (waiting_list[i].due <= cycle) begin
          choice.push_back(i);
        end
      end
      if (choice.size() > 0) begin
        int pick;
        pick = choice[$urandom_range(0, choice.size() - 1)];
        presented.push_back(waiting_list[pick]);
        if (waiting_list[pick].resp != 0) begin
          error_total++;
        end
        waiting_list.delete(pick);
      end
    end

    if (presented.size() == 0 && $urandom_range(0, 99) < stray_pct) begin
      int id;
      id = $urandom_range(0, 63);
      // Skip the ID on AW and the one that the master takes at this edge, whose B may legally follow.
      if (id >= OUTSTANDING || (!id_open[id] && !(axi_awvalid && int'(axi_awid) == id)
                                && !(dut.issue && int'(dut.free_id) == id))) begin
        stray_q = 1'b1;
        stray_total++;
        axi_bvalid <= 1'b1;
        axi_bid <= 6'(id);
        axi_bresp <= 2'(2 * $urandom_range(0, 1));
        return;
      end
    end

    axi_bvalid <= (presented.size() > 0);
    if (presented.size() > 0) begin
      axi_bid <= 6'(presented[0].id);
      axi_bresp <= 2'(presented[0].resp);
    end
  endtask

  // EVENTS
  int done_total = 0;
  int error_events = 0;
  int dropped_events = 0;

  task automatic events();
    if (frame_done) begin
      done_total++;
      check(done_total <= frames_complete, "frame_done before the frame's last response");
    end
    if (axi_error) begin
      error_events++;
      check(errors_unreported > 0, "axi_error without an error response");
      if (errors_unreported > 0) begin
        errors_unreported--;
      end
    end
    if (frame_dropped) begin
      dropped_events++;
    end
  endtask

  // CLEAR SEQUENCE
  // The write side stops, the master finishes what it issued, both FIFOs are emptied,
  // and traffic resumes at the next frame that has not started.
  int clear_state = 0;
  int clear_count = 0;
  int issued_at_clear = 0;
  int dropped_expected = 0;
  bit frame_cut = 1'b0;
  int skipped = 0;

  task automatic clear_sequence();
    case (clear_state)
      0: begin
        if (clear_at > 0 && cycle == clear_at) begin
          writing = 1'b0;
          link_clear <= 1'b1;
          clear_state = 1;
        end
      end
      1: begin
        // an AW loaded in the cycle that the clear arrived may still appear
        issued_at_clear = next_issue;
        frame_cut = (descriptor_burst > next_issue) || !last_presented_last;
        if (frame_cut) begin
          dropped_expected++;
        end
        clear_state = 2;
      end
      2: begin
        check(next_issue == issued_at_clear, "AW issued during the clear");
        if (link_quiet) begin
          int unissued;
          check(open_count == 0, "quiet with bursts open");
          check(w_index == aw_burst.size() && !axi_wvalid, "quiet with W beats owed");
          unissued = beats_written - beats_presented;
          check(fifo_data.size() == unissued,
                $sformatf("drain FIFO holds %0d beats, expected the %0d unissued", fifo_data.size(), unissued));
          clear_state = 3;
        end
      end
      3: begin
        int resume;
        beats_written -= fifo_data.size();
        fifo_data.delete();
        descriptor_queue.delete();
        count_now = 0;
        count_late = 0;
        resume = next_issue;
        if (resume < burst_descriptor.size() && frame_cut) begin
          int cut_frame;
          cut_frame = last_presented_last ? frame_of[resume] : frame_of[resume - 1];
          while (resume < burst_descriptor.size() && frame_of[resume] == cut_frame) begin
            resume++;
          end
        end
        skipped += resume - next_issue;
        next_issue = resume;
        write_burst = resume;
        write_beat = 0;
        descriptor_burst = resume;
        clear_state = 4;
      end
      4: begin
        check(dropped_events == dropped_expected,
              $sformatf("%0d frame_dropped at the clear, expected %0d", dropped_events, dropped_expected));
        link_clear <= 1'b0;
        writing = 1'b1;
        clear_count++;
        if (clear_count < 8) begin
          clear_at = cycle + $urandom_range(50, 300);
          clear_state = 0;
        end else begin
          clear_state = 5;
        end
      end
      default: begin
      end
    endcase
  endtask

  // MAIN LOOP
  // After a reset in mid-traffic the models stay idle and only the outputs are checked.
  bit models_on = 1'b1;
  int reset_cycles = 0;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      reset_cycles++;
      if (reset_cycles > 1) begin
        check(!axi_awvalid && !axi_wvalid && !axi_bready, "AXI outputs active in reset");
        check(!frame_done && !axi_error && !frame_dropped && !link_quiet, "events in reset");
      end
      axi_bvalid <= 1'b0;
      dd_rd_valid <= 1'b0;
      df_rd_valid <= 1'b0;
      df_rd_count <= '0;
      link_clear <= 1'b0;
    end else if (!models_on) begin
      check(!axi_awvalid && !axi_wvalid, "AXI active after reset with nothing queued");
      check(!frame_done && !axi_error && !frame_dropped, "event after reset");
    end else begin
      slave();
      responder();
      events();
      fifo_side();
      clear_sequence();
      axi_awready <= ($urandom_range(0, 99) < aw_ready_pct);
      axi_wready <= ($urandom_range(0, 99) < w_ready_pct);
    end
  end

  // BENCH RESET
  task automatic reset_bench();
    burst_descriptor.delete();
    frame_of.delete();
    frame_bursts.delete();
    frame_responses.delete();
    frame_total = 0;
    fifo_data.delete();
    descriptor_queue.delete();
    write_burst = 0;
    write_beat = 0;
    descriptor_burst = 0;
    beats_written = 0;
    count_now = 0;
    count_late = 0;
    writing = 1'b1;
    next_issue = 0;
    aw_burst.delete();
    aw_time.delete();
    aw_id.delete();
    aw_count = 0;
    aw_waiting = 1'b0;
    beats_presented = 0;
    last_presented_last = 1'b1;
    w_index = 0;
    w_beat = 0;
    w_waiting = 1'b0;
    w_done_time.delete();
    foreach (id_open[i]) begin
      id_open[i] = 1'b0;
    end
    open_count = 0;
    open_peak = 0;
    bytes_moved = 0;
    waiting_list.delete();
    presented.delete();
    response_next = 0;
    response_total = 0;
    error_total = 0;
    frames_complete = 0;
    errors_unreported = 0;
    stray_q = 1'b0;
    done_total = 0;
    error_events = 0;
    dropped_events = 0;
    clear_state = 0;
    clear_count = 0;
    issued_at_clear = 0;
    dropped_expected = 0;
    frame_cut = 1'b0;
    skipped = 0;
    models_on = 1'b1;
  endtask

  // SCENARIOS
  task automatic configure(input string name);
    burst_total = 400;
    frame_max = 6;
    aw_ready_pct = 70;
    w_ready_pct = 75;
    write_pct = 80;
    latency_min = 1;
    latency_max = 60;
    error_pct = 0;
    stray_pct = 0;
    count_lag = 1'b1;
    descriptor_first = 1'b0;
    clear_at = 0;
    reset_at = 0;
    case (name)
      "traffic": begin
        count_lag = 1'b0;
      end
      "early": begin
        descriptor_first = 1'b1;
        write_pct = 30;
      end
      "errors": begin
        error_pct = 20;
        stray_pct = 5;
        latency_max = 200;
      end
      "clear": begin
        burst_total = 800;
        clear_at = cycle + 100 + $urandom_range(0, 300);
        descriptor_first = 1'($urandom_range(0, 1));
        write_pct = 40;
        count_lag = 1'($urandom_range(0, 1));
      end
      "reset": begin
        reset_at = cycle + 300 + $urandom_range(0, 300);
      end
      "throughput": begin
        burst_total = 1200;
        frame_max = 200;
        aw_ready_pct = 100;
        w_ready_pct = 100;
        write_pct = 100;
        latency_min = 760;
        latency_max = 760;
      end
      default: begin
        $fatal(1, "unknown test %s", name);
      end
    endcase
    make_bursts(burst_total, frame_max);
    if (name == "throughput") begin
      foreach (burst_descriptor[k]) begin
        burst_descriptor[k].len = 4'd7;
      end
    end
  endtask

  task automatic run_scenario(input string name);
    int errors_before;
    int limit;
    errors_before = errors;

    rst_n = 1'b0;
    reset_cycles = 0;
    repeat (4) @(posedge clk);
    reset_bench();
    configure(name);
    @(posedge clk);
    rst_n = 1'b1;

    // Reset in mid-traffic: outputs idle in reset, bready back one cycle after it.
    if (reset_at > 0) begin
      while (cycle < reset_at) begin
        @(posedge clk);
      end
      models_on = 1'b0;
      rst_n = 1'b0;
      reset_cycles = 0;
      repeat (4) @(posedge clk);
      rst_n = 1'b1;
      repeat (2) @(posedge clk);
      check(axi_bready, "bready low after reset");
      repeat (50) @(posedge clk);
      $display("  %s: reset after %0d bursts, %0d errors", name, aw_count, errors - errors_before);
      return;
    end

    // Sustained rate with every burst 256 bytes and B 0.95 us after AW.
    if (name == "throughput") begin
      int start_bytes;
      int start_cycle;
      real rate;
      while (aw_count < 200) begin
        @(posedge clk);
      end
      start_bytes = bytes_moved;
      start_cycle = cycle;
      while (aw_count < 1000) begin
        @(posedge clk);
      end
      rate = real'(bytes_moved - start_bytes) / (real'(cycle - start_cycle) * PERIOD / 1000.0);
      $display("FIGURE axi_gbytes_per_s %0.3f", rate);
      check(rate >= 8.48, $sformatf("throughput %0.3f GB/s below 8.48", rate));
      check(open_peak == OUTSTANDING, "tracker never full at 0.95 us");
    end

    limit = cycle + 200000;
    while (!(next_issue == burst_descriptor.size() && response_total == aw_count
             && w_index == aw_burst.size() && (clear_at == 0 || clear_state == 5))) begin
      @(posedge clk);
      if (cycle > limit) begin
        check(1'b0, "watchdog");
        break;
      end
    end
    repeat (20) @(posedge clk);

    check(aw_count == burst_total - skipped, $sformatf("%0d AWs for %0d bursts", aw_count, burst_total - skipped));
    check(done_total == frames_complete, $sformatf("%0d frame_done for %0d complete frames", done_total, frames_complete));
    check(error_events == error_total, $sformatf("%0d axi_error for %0d error responses", error_events, error_total));
    if (clear_at == 0) begin
      check(frames_complete == frame_total, "a frame never completed");
      check(dropped_events == 0, "frame_dropped without a clear");
    end
    check(!link_quiet, "quiet after the clear ended");
    $display("  %s: %0d bursts, %0d frames done, %0d dropped, peak %0d open, %0d errors",
             name, aw_count, done_total, dropped_events, open_peak, errors - errors_before);
  endtask

  // RUN
  // With no +test every scenario runs in turn, each from a reset.
  initial begin
    string scenarios[$];
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if ($value$plusargs("test=%s", test_name)) begin
      scenarios.push_back(test_name);
    end else begin
      scenarios = '{"traffic", "early", "errors", "clear", "reset", "throughput"};
    end
    foreach (scenarios[i]) begin
      run_scenario(scenarios[i]);
    end
    if (errors == 0) begin
      $display("axi_master: PASS");
      $finish;
    end else begin
      $fatal(1, "axi_master: FAIL (%0d errors)", errors);
    end
  end

endmodule
