// Tridacna-RB top-level testbench
`timescale 1ns/1ps

module tb_tridacna_rb;

  import tridacna_model_pkg::*;
  import tb_agents_pkg::*;

  // ---------------------------------------------------------------
  // Ports of the design
  // ---------------------------------------------------------------

  logic                  clk;
  logic                  rst_n;
  logic                  s_axi_aresetn;
  logic                  scan_en;
  logic                  test_mode;
  logic [tridacna_pkg::ALL_CHAINS-1:0] scan_in;
  logic [tridacna_pkg::ALL_CHAINS-1:0] scan_out;
  logic                  axi_phase;

  logic                  in_valid;
  logic                  in_ready;
  logic [511:0]          in_data;
  logic                  in_sop;
  logic                  in_eop;
  logic [5:0]            in_bytes;
  logic [2:0]            in_class;

  logic                  out_valid;
  logic                  out_credit;
  logic [511:0]          out_data;
  logic                  out_sop;
  logic                  out_eop;
  logic [5:0]            out_bytes;
  logic [2:0]            out_class;
  logic [15:0]           out_seq;
  logic                  out_replay;
  logic                  out_preempt;
  logic                  out_frag_start;
  logic                  out_frag_end;
  logic [1:0]            out_frag_count;
  logic                  out_error;
  logic                  out_reset;

  logic                  ack_valid;
  logic [31:0]           ack_data;

  logic                  s_axi_awvalid;
  logic                  s_axi_awready;
  logic [11:0]           s_axi_awaddr;
  logic                  s_axi_wvalid;
  logic                  s_axi_wready;
  logic [31:0]           s_axi_wdata;
  logic [3:0]            s_axi_wstrb;
  logic                  s_axi_bvalid;
  logic                  s_axi_bready;
  logic [1:0]            s_axi_bresp;
  logic                  s_axi_arvalid;
  logic                  s_axi_arready;
  logic [11:0]           s_axi_araddr;
  logic                  s_axi_rvalid;
  logic                  s_axi_rready;
  logic [31:0]           s_axi_rdata;
  logic [1:0]            s_axi_rresp;

  tridacna_rb dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axi_aresetn  (s_axi_aresetn),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .axi_phase      (axi_phase),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_sop         (in_sop),
    .in_eop         (in_eop),
    .in_bytes       (in_bytes),
    .in_class       (in_class),
    .out_valid      (out_valid),
    .out_credit     (out_credit),
    .out_data       (out_data),
    .out_sop        (out_sop),
    .out_eop        (out_eop),
    .out_bytes      (out_bytes),
    .out_class      (out_class),
    .out_seq        (out_seq),
    .out_replay     (out_replay),
    .out_preempt    (out_preempt),
    .out_frag_start (out_frag_start),
    .out_frag_end   (out_frag_end),
    .out_frag_count (out_frag_count),
    .out_error      (out_error),
    .out_reset      (out_reset),
    .ack_valid      (ack_valid),
    .ack_data       (ack_data),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp)
  );

  // ---------------------------------------------------------------
  // Run settings and agents
  // ---------------------------------------------------------------

  localparam int SLICE_COUNT = 4;

  // cells of the NACKed frame in the acks run's late ACKs
  localparam int LATE_ACK_FIRST_CELLS[2] = '{1, 6};

  string        test_name = "workload";
  int           seed = 1;
  real          period_ns = 0.98;
  int           cycle = 0;
  int           cycle_limit = 20000;
  bit           finished = 0;
  bit           flip_check = 0;
  bit           nack_bound = 0;
  bit           rst_n_drive = 0;
  bit           aresetn_drive = 0;
  bit           rst_n_was = 0;
  bit           both_reset_seen = 1;
  int           both_release_cycle = 0;
  logic         axi_phase_was = 0;
  bit           phase_known = 0;
  int           phase_errors = 0;
  int           progress_every = 1000;
  longint       stored_peak = 0;
  longint       mac_starved = 0;
  bit           checks_live = 0;
  event         tick;

  // rate windows
  bit           rate_on = 0;
  bit           rate_spec = 0;
  int           rate_cycles = 0;
  int           rate_offered = 0;
  int           rate_taken = 0;
  int           rate_out = 0;
  int           rate_credits = 0;
  int           rate_refused_at[$];
  int           rate_empty_at[$];
  string        rate_summary = "";

  // lost slots of the measured windows, for the lost-slot probe
  bit           measure_on = 0;
  int           lost_out_at[$];
  int           lost_in_at[$];

  // directed cases at the end of the acks and full runs, since the sign-off's bench takes
  // twelve runs at most
  string        loop_cases[9] = '{"rewind_ack", "ack_after_nack", "ack_nack_gap", "express_credits",
                                  "stray_nack", "reset_ack", "ack_behind_nack", "discard_freed",
                                  "cut_after_discard"};
  string        pool_cases[2] = '{"full_store_bank", "walker_deadlock"};

  // errors of the parts of a run before its current model
  int           earlier_errors = 0;
  string        failed_cases = "";

  rb_model      model;
  tb_random     rng;
  tb_source     source;
  tb_mac        mac;
  tb_partner    partner;
  tb_axi_master axi;

  // ---------------------------------------------------------------
  // Clock
  // ---------------------------------------------------------------

  initial begin
    clk = 0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ---------------------------------------------------------------
  // Cycle engine: drive after the edge, sample before the next one
  // ---------------------------------------------------------------

  function void drive();
    if (rst_n_was && !rst_n_drive) begin
      source.core_reset();
      partner.core_reset();
    end
    rst_n_was = rst_n_drive;
    rst_n = rst_n_drive;
    s_axi_aresetn = aresetn_drive;
    in_valid = source.valid;
    in_data = source.data;
    in_sop = source.sop;
    in_eop = source.eop;
    in_bytes = source.bytes;
    in_class = source.cls;
    out_credit = mac.credit;
    ack_valid = partner.valid;
    ack_data = partner.data;
    s_axi_awvalid = axi.awvalid;
    s_axi_awaddr = axi.awaddr;
    s_axi_wvalid = axi.wvalid;
    s_axi_wdata = axi.wdata;
    s_axi_wstrb = axi.wstrb;
    s_axi_bready = axi.bready;
    s_axi_arvalid = axi.arvalid;
    s_axi_araddr = axi.araddr;
    s_axi_rready = axi.rready;
  endfunction

  // Check the pins that the model does not follow.
  function void check_pins();
    if (!aresetn_drive && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0
                           || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
      model.fail("an AXI ready or valid output is not low while s_axi_aresetn is low");
    if (aresetn_drive && $isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
      model.fail("an AXI ready or valid output is unknown");

    // follow the phase of axi_clk through axi_phase
    if (!rst_n_drive && !aresetn_drive) begin
      both_reset_seen = 1;
      phase_known = 0;
    end
    else if (both_reset_seen) begin
      both_reset_seen = 0;
      both_release_cycle = cycle;
    end
    else if ($isunknown(axi_phase)) begin
      model.fail("axi_phase is unknown");
    end
    else if (cycle > both_release_cycle + 4) begin
      if (phase_known && axi_phase === axi_phase_was && phase_errors < 5) begin
        model.fail("axi_phase did not toggle, so the phase of axi_clk moved");
        phase_errors++;
      end
      phase_known = 1;
    end
    axi_phase_was = axi_phase;
  endfunction

  // Count one cycle of a rate window at the pins.
  function void count_rate(bit taken);
    rate_cycles++;
    if (in_valid === 1'b1)
      rate_offered++;
    if (taken)
      rate_taken++;
    else if (in_valid === 1'b1)
      rate_refused_at.push_back(cycle);
    if (out_valid === 1'b1)
      rate_out++;
    else
      rate_empty_at.push_back(cycle);
    if (out_credit === 1'b1)
      rate_credits++;
  endfunction

  // Note the empty egress slots and refused ingress slots of a measured window.
  function void note_lost(bit taken);
    if (in_valid === 1'b1 && !taken)
      lost_in_at.push_back(cycle);
    if (out_valid !== 1'b1)
      lost_out_at.push_back(cycle);
  endfunction

  function void sample();
    bit taken;
    model.cycle = cycle;
    model.observe_resets(rst_n_drive, aresetn_drive, out_reset);
    if (model.checks_on)
      check_pins();

    // egress and credits
    if (out_valid === 1'b1)
      model.egress_cell(out_data, out_sop, out_eop, out_bytes, out_class, out_seq, out_replay, out_preempt,
                        out_frag_start, out_frag_end, out_frag_count, out_error, out_reset);
    else if (model.checks_on && out_valid !== 1'b0)
      model.fail("out_valid is unknown");
    model.credit(out_credit, out_reset);
    mac.step(out_valid, out_reset);

    // ACK/NACK
    if (ack_valid) begin
      model.ack_event(ack_data);
      if (nack_bound && ack_data[31:30] == KIND_NACK && model.ready)
        model.expect_start(int'(ack_data[18:16]), ack_data[15:0], 1, cycle + REPLAY_LATENCY, "NACK on a busy egress");
    end

    // ingress
    model.check_in_ready(in_ready);
    taken = in_valid && in_ready === 1'b1 && !model.core_reset && !model.core_down;
    if (rate_on)
      count_rate(taken);
    if (rate_on || measure_on)
      note_lost(taken);
    if (taken)
      model.ingress_take(source.frame, source.index);
    source.step(taken);

    // link partner, which forgets frames that end while the core goes down
    if (!model.core_down)
      foreach (model.finished[i])
        partner.frame_received(model.finished[i], cycle);
    model.finished.delete();
    partner.step(cycle);

    // register master on the edges of axi_clk, and in every cycle of an AXI reset, since
    // axi_clk stops while both resets are asserted
    if (axi_phase === 1'b1 || !aresetn_drive)
      axi.clock_edge(cycle, aresetn_drive, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
               s_axi_rvalid, s_axi_rdata, s_axi_rresp);

    model.end_cycle();
    checks_live = model.checks_on;
    if (model.stored_upper() > stored_peak)
      stored_peak = model.stored_upper();
    if (progress_every > 0 && cycle % progress_every == 0)
      $display("cycle %0d: %0d cells in, %0d out, %0d stored, %0d errors", cycle, model.cells_in, model.cells_out,
               model.stored_upper(), model.errors);
  endfunction

  initial begin : engine
    logic ready_before;
    logic ready_after;
    wait (model != null);
    forever begin
      @(posedge clk);
      cycle++;
      #(period_ns * 0.2);
      drive();

      // flip in_valid inside the cycle to see that in_ready does not follow it
      if (flip_check && cycle % 3 == 0) begin
        in_valid = !source.valid;
        #(period_ns * 0.25);
        ready_before = in_ready;
        in_valid = source.valid;
        #(period_ns * 0.3);
        ready_after = in_ready;
        if (model.checks_on && ready_before !== ready_after)
          model.fail("in_ready follows in_valid within the cycle");
      end
      else begin
        #(period_ns * 0.55);
      end
      sample();
      -> tick;
      if (model.errors >= model.error_limit && !finished) begin
        $display("stopping after %0d errors", model.errors);
        finish_run();
      end
    end
  end

  // ---------------------------------------------------------------
  // Handshake assertions
  // ---------------------------------------------------------------

  a_no_cell_in_reset : assert property (@(posedge clk) disable iff (!checks_live)
                                        out_reset === 1'b1 |-> in_ready === 1'b0 && out_valid === 1'b0)
    else $error("a port takes or gives a cell while out_reset is high");

  a_ready_low_in_core_reset : assert property (@(posedge clk) disable iff (!checks_live)
                                               rst_n === 1'b0 |-> in_ready === 1'b0)
    else $error("in_ready is high while rst_n is low");

  a_bytes_on_last_cell : assert property (@(posedge clk) disable iff (!checks_live)
                                          out_valid === 1'b1 && out_eop === 1'b0 |-> out_bytes === 6'd0)
    else $error("out_bytes is not 0 on a cell other than the last");

  // ---------------------------------------------------------------
  // Common tasks of the runs
  // ---------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  function void finish_run();
    int errors;
    finished = 1;
    errors = earlier_errors + model.errors;
    $display("%0d cycles, %0d cells in, %0d cells out, %0d frames cut, %0d cells checked against the 6-cycle bound, %0d replays against the 13-cycle bound",
             cycle, model.cells_in, model.cells_out, model.cut_log.size(), model.first_bound_checks, model.replay_bound_checks);
    $display("FIGURE cycles %0d", cycle);
    if (rate_summary != "")
      $display("%s", rate_summary);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d errors in run %s%s", errors, test_name,
               (failed_cases == "") ? "" : $sformatf(", folded cases with errors:%s", failed_cases));
      $error("%0d errors", errors);
    end
    $finish;
  endfunction

  task automatic wait_ready(int timeout);
    int start;
    start = cycle;
    while (!(model.ready && !model.core_down && out_reset === 1'b0)) begin
      @(tick);
      if (cycle - start > timeout) begin
        model.fail($sformatf("the core is not ready %0d cycles after reset", timeout));
        return;
      end
    end
  endtask

  // Release both resets after length cycles from power-up.
  task automatic power_up(int length);
    rst_n_drive = 0;
    aresetn_drive = 0;
    wait_cycles(2);
    model.checks_on = 1;
    wait_cycles(length - 2);
    rst_n_drive = 1;
    aresetn_drive = 1;
    wait_ready(CHAIN_BUILD_MAX + 20);
  endtask

  task automatic pulse_core_reset(int length);
    rst_n_drive = 0;
    wait_cycles(length);
    rst_n_drive = 1;
  endtask

  task automatic pulse_axi_reset(int length);
    aresetn_drive = 0;
    wait_cycles(length);
    aresetn_drive = 1;
  endtask

  task automatic wait_op(tb_axi_op op);
    int start;
    start = cycle;
    while (!op.done && !op.aborted) begin
      @(tick);
      if (cycle - start > 400) begin
        model.fail($sformatf("AXI transfer to 0x%03h did not finish", op.address));
        return;
      end
    end
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                           logic [1:0] response = RESP_OKAY);
    tb_axi_op op;
    op = axi.write(address, data, strobe);
    wait_op(op);
    if (op.done && op.response !== response)
      model.fail($sformatf("write to 0x%03h gives response %0d, expected %0d", address, op.response, response));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    tb_axi_op op;
    op = axi.read(address);
    wait_op(op);
    data = op.read_data;
    response = op.response;
  endtask

  task automatic reg_check(logic [11:0] address, bit settled = 1);
    logic [31:0] data;
    logic [1:0]  response;
    reg_read(address, data, response);
    model.check_read(address, data, response, settled);
  endtask

  function rb_frame send(int cls, int length);
    return source.push(cls, length);
  endfunction

  task automatic wait_taken(rb_frame f, int timeout = 3000);
    int start;
    start = cycle;
    while (f.cells_taken < f.cells) begin
      @(tick);
      if (cycle - start > timeout) begin
        model.fail($sformatf("%s was not taken within %0d cycles", f.name(), timeout));
        return;
      end
    end
  endtask

  task automatic wait_idle(int timeout = 4000);
    int start;
    start = cycle;
    while (!(source.idle() && model.egress_idle())) begin
      @(tick);
      if (cycle - start > timeout) begin
        model.fail($sformatf("the egress did not become idle within %0d cycles", timeout));
        return;
      end
    end
  endtask

  task automatic wait_partner(int timeout = 1000);
    int start;
    start = cycle;
    while (!partner.idle()) begin
      @(tick);
      if (cycle - start > timeout) begin
        model.fail("the link partner still has answers to send");
        return;
      end
    end
  endtask

  function void send_event(logic [1:0] kind, int cls, logic [15:0] seq);
    partner.raw.push_back(ack_word(kind, cls, seq));
  endfunction

  // Find the cycle in which a frame started, or -1.
  function int start_cycle_of(int cls, logic [15:0] seq, bit replay, int after);
    foreach (model.sop_log[i])
      if (model.sop_log[i].cls == cls && model.sop_log[i].seq == seq && model.sop_log[i].replay == replay
          && !model.sop_log[i].resume && model.sop_log[i].cycle >= after)
        return model.sop_log[i].cycle;
    return -1;
  endfunction

  // Use up the credits that the core holds, with the MAC side holding its buffer.
  task automatic exhaust_credits();
    int available;
    rb_frame filler;
    mac.mode = MAC_HOLD;
    wait_idle();
    available = model.capacity + int'(model.returns - model.outs);
    if (available > 0) begin
      filler = send(7, available * CELL_BYTES);
      wait_idle();
    end
  endtask

  // Give the core n credits back.
  task automatic release_credits(int count);
    mac.mode = MAC_MANUAL;
    mac.release_count = count;
    while (mac.release_count > 0)
      @(tick);
  endtask

  // Replay every held frame once, acknowledge everything and close the run.
  task automatic final_sweep();
    sweep_and_check();
    finish_run();
  endtask

  // Replay every held frame once, acknowledge everything and check the registers.
  task automatic sweep_and_check();
    logic [15:0] oldest[CLASS_COUNT];
    $display("cycle %0d: final sweep", cycle);
    source.auto_fill = 0;
    mac.mode = MAC_DRAIN;
    model.strict_order = 0;
    nack_bound = 0;
    wait_idle(6000);
    wait_partner(2000);
    partner.automatic_acks = 0;
    wait_cycles(REPLACE_GAP + 8);

    // read every held frame back from the banks
    foreach (oldest[c]) begin
      oldest[c] = model.arrived_ack[c];
      if (model.arrived_ack[c] != model.next_seq[c])
        send_event(KIND_NACK, c, model.arrived_ack[c]);
    end
    wait_cycles(20);
    wait_idle(6000);
    wait_cycles(REPLACE_GAP + 8);

    // acknowledge everything
    foreach (oldest[c])
      if (model.arrived_ack[c] != model.next_seq[c])
        send_event(KIND_ACK, c, model.next_seq[c] - 1);
    wait_cycles(40);
    model.final_check();
    reg_check(REG_STATUS);
    reg_check(REG_FREE_CELLS);
    reg_check(REG_ACK_DROPPED);
    reg_check(REG_ECC_SINGLE);
    reg_check(REG_ECC_DOUBLE);
    reg_check(REG_LINK_PARITY);
    reg_check(REG_ID);
    $display("peak of stored cells %0d", stored_peak);
  endtask

  // ---------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------

  task automatic check_register_map();
    logic [31:0] data;
    logic [1:0]  response;
    $display("cycle %0d: register map", cycle);
    for (int a = 0; a <= 10; a++)
      reg_check(12'(4 * a));

    // write, strobes and clamping
    reg_write(REG_EXPRESS, 32'hFFFF_FF5A);
    reg_check(REG_EXPRESS);
    reg_write(REG_EXPRESS, 32'h0000_00FF, 4'b0010);
    reg_check(REG_EXPRESS);
    reg_write(REG_EXPRESS, 32'h0000_00C3, 4'b0001);
    reg_check(REG_EXPRESS);
    reg_write(REG_FRAG_SIZE, 32'hFFFF_FFFE);
    reg_check(REG_FRAG_SIZE);
    reg_write(REG_CREDITS, 32'd63);
    reg_check(REG_CREDITS);
    reg_write(REG_CREDITS, 32'd2);
    reg_check(REG_CREDITS);
    reg_write(REG_CREDITS, 32'd16);
    reg_check(REG_CREDITS);

    // read-only registers keep their values
    reg_read(REG_ID, data, response);
    axi.write(REG_ID, 32'h0, 4'hF);
    wait_cycles(10);
    reg_check(REG_ID);
    reg_check(REG_FREE_CELLS);

    // unmapped addresses
    reg_write(12'h02C, 32'h1234_5678, 4'hF, RESP_SLVERR);
    reg_check(12'h02C);
    reg_write(12'hFFC, 32'h1234_5678, 4'hF, RESP_SLVERR);
    reg_check(12'hFFC);
    reg_check(12'h800);

    // a read and a write of one register in one cycle
    begin
      tb_axi_op write_op;
      tb_axi_op read_op;
      logic [31:0] old_value;
      old_value = 32'(model.frag_size.value_now);
      write_op = axi.write(REG_FRAG_SIZE, 32'h1, 4'hF);
      read_op = axi.read(REG_FRAG_SIZE);
      wait_op(write_op);
      wait_op(read_op);
      if (write_op.issue_cycle != read_op.issue_cycle)
        model.fail("testbench: the read and the write did not start together");
      if (read_op.read_data !== old_value)
        model.fail($sformatf("a read beside a write of FRAG_SIZE returns %0d, expected the old value %0d", read_op.read_data, old_value));
      reg_check(REG_FRAG_SIZE);
    end
    reg_write(REG_EXPRESS, 32'h0);
    reg_write(REG_FRAG_SIZE, 32'h0);
  endtask

  // ---------------------------------------------------------------
  // Run 1: sustained workload
  // ---------------------------------------------------------------

  task automatic run_workload();
    longint in_start;
    longint out_start;
    int     start;
    int     window;
    window = 4000;
    cycle_limit = 9000;
    power_up(8);
    reg_write(REG_EXPRESS, 32'h03);
    reg_write(REG_FRAG_SIZE, 32'h1);
    source.auto_fill = 1;
    mac.mode = MAC_DRAIN;
    partner.automatic_acks = 1;
    partner.ack_delay = 128;
    partner.nack_delay = 16;
    partner.nack_max_cells = 24;
    wait_cycles(600);

    // measure one cell in and one out on every cycle
    start = cycle;
    in_start = model.cells_in;
    out_start = model.cells_out;
    partner.nack_after.push_back(start + 1000);
    partner.nack_after.push_back(start + 2500);
    $display("FIGURE window_start_ns %0.3f", $realtime);
    $display("cycle %0d: measured window of %0d cycles starts", cycle, window);
    measure_on = 1;
    wait_cycles(window);
    measure_on = 0;
    $display("FIGURE window_end_ns %0.3f", $realtime);
    $display("FIGURE in_cells_per_kcycle %0d", (model.cells_in - in_start) * 1000 / window);
    $display("FIGURE out_cells_per_kcycle %0d", (model.cells_out - out_start) * 1000 / window);
    if (partner.nacks_sent != 2)
      model.fail($sformatf("the link partner sent %0d NACKs in the window, not 2", partner.nacks_sent));
    if (model.cells_in - in_start != window)
      model.fail($sformatf("%0d cells entered in %0d cycles", model.cells_in - in_start, window));
    if (model.cells_out - out_start != window)
      model.fail($sformatf("%0d cells left in %0d cycles", model.cells_out - out_start, window));
    final_sweep();
  endtask


  // ---------------------------------------------------------------
  // Run 2: resets
  // ---------------------------------------------------------------

  // Assert a reset at an offset inside an AXI transfer: 0 core, 1 AXI, 2 both.
  task automatic reset_in_transfer(int kind, int offset, logic [11:0] address, logic [31:0] value);
    tb_axi_op write_op;
    tb_axi_op read_op;
    logic [31:0] data;
    logic [1:0]  response;
    write_op = axi.write(address, value, 4'hF);
    read_op = axi.read(REG_CREDITS);
    while (write_op.issue_cycle == 0 && !write_op.aborted)
      @(tick);
    while (cycle < write_op.issue_cycle + offset)
      @(tick);
    if (kind != 1)
      mac.junk_in_reset = 1;
    if (kind == 0)
      pulse_core_reset(4);
    else if (kind == 1)
      pulse_axi_reset(8);
    else begin
      rst_n_drive = 0;
      aresetn_drive = 0;
      wait_cycles(4);
      rst_n_drive = 1;
      aresetn_drive = 1;
    end

    // access the registers in the first cycle after the reset
    if (kind == 0) begin
      wait_op(write_op);
      wait_op(read_op);
    end
    reg_read(address, data, response);
    wait_op(write_op);
    wait_op(read_op);
    if (kind == 0) begin
      if (!write_op.done || write_op.response != RESP_OKAY)
        model.fail($sformatf("a core reset at offset %0d of a write broke the AXI transfer", offset));
      if (!read_op.done)
        model.fail($sformatf("a core reset at offset %0d of a read broke the AXI transfer", offset));
    end
    model.check_read(address, data, response, 1);
    if (kind != 1) begin
      wait_ready(CHAIN_BUILD_MAX + 20);
      mac.junk_in_reset = 0;
      reg_check(REG_ACK_DROPPED);
      reg_check(REG_ECC_SINGLE);
    end
    reg_check(REG_EXPRESS);
    reg_check(REG_FRAG_SIZE);
    reg_check(REG_CREDITS);
    wait_cycles(40);
  endtask

  // Inject a link parity error into the word of the first cell of a two-cell frame. A
  // replay of the one-cell frame before it chases that word, and a replay of the two-cell
  // frame chases the word of its second cell, which the next append writes.
  task automatic link_parity_phase();
    rb_frame first;
    rb_frame held;
    rb_frame behind;
    $display("cycle %0d: link parity error read back by a replay", cycle);
    mac.mode = MAC_DRAIN;
    reg_check(REG_LINK_PARITY);

    // arm the injection with both frames stored, before the next append
    first = send(3, CELL_BYTES);
    held = send(3, 2 * CELL_BYTES);
    wait_idle();
    wait_cycles(10);
    reg_write(REG_LINK_PARITY, 32'h1);
    wait_cycles(10);
    reg_check(REG_LINK_PARITY);
    behind = send(3, 4 * CELL_BYTES - 9);
    wait_idle();
    wait_cycles(10);
    model.link_parity_read(0, 1);
    reg_check(REG_LINK_PARITY);

    // replay from the one-cell frame, which reads the word once
    send_event(KIND_NACK, 3, first.seq);
    wait_cycles(5);
    wait_idle();
    wait_cycles(10);
    model.link_parity_read(1, 0);
    reg_check(REG_LINK_PARITY);

    // clear the flag, and see the stored word counted again by a second replay
    $display("cycle %0d: LINK_PARITY flag cleared, word read again", cycle);
    reg_write(REG_LINK_PARITY, 32'h2);
    reg_check(REG_LINK_PARITY);
    wait_cycles(REPLACE_GAP);
    send_event(KIND_NACK, 3, first.seq);
    wait_cycles(5);
    wait_idle();
    wait_cycles(10);
    model.link_parity_read(1, 0);
    reg_check(REG_LINK_PARITY);

    // replay from the two-cell frame, whose chased word the injection must have left alone
    wait_cycles(REPLACE_GAP);
    send_event(KIND_NACK, 3, held.seq);
    wait_cycles(5);
    wait_idle();
    wait_cycles(10);
    reg_check(REG_LINK_PARITY);
    reg_check(REG_ECC_SINGLE);
    reg_check(REG_ECC_DOUBLE);

    // a core reset clears the count and writes every link word again
    $display("cycle %0d: LINK_PARITY after a core reset", cycle);
    pulse_core_reset(4);
    wait_ready(CHAIN_BUILD_MAX + 20);
    reg_check(REG_LINK_PARITY);
  endtask

  task automatic run_resets();
    int start;
    cycle_limit = 14000;
    flip_check = 1;
    power_up(4);
    check_register_map();
    link_parity_phase();
    reg_write(REG_EXPRESS, 32'h05);
    reg_write(REG_FRAG_SIZE, 32'h2);
    reg_write(REG_CREDITS, 32'd12);
    source.auto_fill = 1;
    source.max_cells = 40;
    mac.mode = MAC_PERCENT;
    mac.percent = 90;
    axi.ready_percent = 70;
    partner.automatic_acks = 1;
    partner.ack_delay = 40;
    wait_cycles(300);

    // core reset alone in the middle of a frame
    $display("cycle %0d: rst_n alone during traffic", cycle);
    start = cycle;
    while (source.index == 0 && cycle - start < 300)
      @(tick);
    mac.junk_in_reset = 1;
    rst_n_drive = 0;
    send_event(KIND_NACK, 0, 0);
    send_event(KIND_ACK, 1, 5);
    send_event(2'b11, 2, 0);
    wait_cycles(4);
    rst_n_drive = 1;
    reg_check(REG_EXPRESS);
    reg_check(REG_ACK_DROPPED);
    wait_cycles(20);
    send_event(KIND_NACK, 3, 0);
    send_event(KIND_ACK, 4, 9);

    // stop the junk credits well before out_reset falls
    // The MAC model sets out_credit a cycle after it samples out_reset, so junk chosen in the
    // last cycle of out_reset would be a real credit in the first cycle after its fall.
    mac.junk_in_reset = 0;

    // hold every credit to see those loaded at the fall of out_reset
    mac.mode = MAC_HOLD;
    wait_ready(CHAIN_BUILD_MAX + 20);
    if (model.ignored_events < 5)
      model.fail("testbench: ACK/NACKs during the core reset were not sent");
    reg_check(REG_FRAG_SIZE);
    reg_check(REG_CREDITS);
    reg_check(REG_ACK_DROPPED);
    reg_check(REG_STATUS);
    wait_cycles(80);
    if (model.outs != model.capacity)
      model.fail($sformatf("%0d cells left after the core reset with no credit returned, CREDITS is %0d", model.outs, model.capacity));
    mac.mode = MAC_PERCENT;
    wait_cycles(300);

    // AXI reset alone, with a read in flight
    $display("cycle %0d: s_axi_aresetn alone during traffic", cycle);
    void'(axi.read(REG_ACK_DROPPED));
    wait_cycles(3);
    pulse_axi_reset(8);
    reg_check(REG_EXPRESS);
    reg_check(REG_FRAG_SIZE);
    reg_check(REG_CREDITS);
    reg_check(REG_INJECT);
    reg_check(REG_LINK_PARITY);
    wait_cycles(300);
    source.auto_fill = 0;
    wait_idle();
    wait_partner();
    reg_check(REG_ACK_DROPPED);
    source.auto_fill = 1;

    // both resets, overlapping in three ways
    $display("cycle %0d: both resets", cycle);
    for (int variant = 0; variant < 3; variant++) begin
      reg_write(REG_EXPRESS, 32'h0A);
      wait_cycles(100);
      mac.junk_in_reset = 1;
      if (variant == 0) begin
        rst_n_drive = 0;
        aresetn_drive = 0;
        wait_cycles(4);
        rst_n_drive = 1;
        aresetn_drive = 1;
      end
      else if (variant == 1) begin
        rst_n_drive = 0;
        wait_cycles(3);
        aresetn_drive = 0;
        wait_cycles(1);
        rst_n_drive = 1;
        wait_cycles(3);
        aresetn_drive = 1;
      end
      else begin
        aresetn_drive = 0;
        wait_cycles(3);
        rst_n_drive = 0;
        wait_cycles(1);
        aresetn_drive = 1;
        wait_cycles(3);
        rst_n_drive = 1;
      end
      reg_check(REG_EXPRESS);
      wait_ready(CHAIN_BUILD_MAX + 20);
      mac.junk_in_reset = 0;
      reg_check(REG_CREDITS);
      wait_cycles(100);
    end

    // each reset in each cycle of an AXI transfer
    $display("cycle %0d: resets inside AXI transfers", cycle);
    for (int offset = 0; offset < 8; offset++)
      reset_in_transfer(0, offset, REG_EXPRESS, (offset % 2) ? 32'h0F : 32'hF0);
    for (int offset = 0; offset < 10; offset++)
      reset_in_transfer(1, offset, REG_FRAG_SIZE, 32'h3);
    for (int offset = 0; offset < 6; offset++)
      reset_in_transfer(2, offset, REG_EXPRESS, 32'h33);
    axi.ready_percent = 100;
    nack_after_core_reset(5);
    final_sweep();
  endtask

  // ---------------------------------------------------------------
  // Run 3: SEC-DED through INJECT
  // ---------------------------------------------------------------

  function automatic logic [31:0] inject_setting(int kind, int word, int code_bit);
    logic [31:0] value;
    value = '0;
    value[1:0] = 2'(kind);
    value[10:8] = 3'(word);
    value[22:16] = 7'(code_bit);
    return value;
  endfunction

  // Poll INJECT until the error is used, before the position may change.
  task automatic wait_inject_used();
    logic [31:0] data;
    logic [1:0]  response;
    for (int poll = 0; poll < 8; poll++) begin
      reg_read(REG_INJECT, data, response);
      if (data[1:0] == 2'b00) begin
        model.check_read(REG_INJECT, data, response, 1);
        return;
      end
    end
    model.fail($sformatf("INJECT still reads 0x%08h after its cell was taken", data));
  endtask

  // Store the error of each INJECT value in that many one-cell frames of one class in a row, with
  // the credits held so that every cell is read from its bank once. Then check that every
  // single-bit error was counted and every double-bit error marked and counted.
  task automatic inject_batch(int cls, logic [31:0] values[$], int copies);
    rb_frame     marked;
    logic [31:0] single_before;
    logic [31:0] single_after;
    logic [1:0]  response;
    longint      double_before;
    int          singles;
    int          doubles;
    singles = 0;
    doubles = 0;
    exhaust_credits();
    reg_read(REG_ECC_SINGLE, single_before, response);
    double_before = model.ecc_double_seen;
    foreach (values[v]) begin
      for (int copy = 0; copy < copies; copy++) begin
        reg_write(REG_INJECT, values[v]);
        marked = send(cls, CELL_BYTES);
        wait_taken(marked);
        if (marked.inject[0] == 0 && values[v][22:16] < 7'(CODE_BITS))
          model.fail($sformatf("testbench: INJECT 0x%08h was not armed on %s", values[v], marked.name()));
        if (marked.inject[0] == 1)
          singles++;
        if (marked.inject[0] == 2)
          doubles++;
      end
      wait_inject_used();
    end

    // read every cell from its bank
    mac.mode = MAC_DRAIN;
    wait_idle();
    wait_cycles(10);
    reg_read(REG_ECC_SINGLE, single_after, response);
    if (single_after - single_before != 32'(singles))
      model.fail($sformatf("ECC_SINGLE counted %0d cells for %0d single-bit errors read from the banks", single_after - single_before, singles));
    if (model.ecc_double_seen - double_before != longint'(doubles))
      model.fail($sformatf("%0d cells left with out_error for %0d double-bit errors read from the banks", model.ecc_double_seen - double_before, doubles));
    reg_check(REG_ECC_DOUBLE);

    // free the batch and the credit filler
    send_event(KIND_ACK, cls, model.next_seq[cls] - 1);
    send_event(KIND_ACK, 7, model.next_seq[7] - 1);
    wait_partner();
    wait_cycles(20);
  endtask

  // Inject at every code bit of every word, single and double. The four copies of each error go
  // to four one-cell frames of one class in a row, which the bank choice's rotation spreads over
  // the four slices, since no read is made while the credits are held.
  task automatic sweep_positions();
    logic [31:0] values[$];
    int          batch;
    int          total;
    batch = 0;
    total = 0;
    for (int kind = 1; kind <= 2; kind++) begin
      for (int word = 0; word < 8; word++) begin
        $display("cycle %0d: %s errors at every code bit of word %0d", cycle, (kind == 1) ? "single-bit" : "double-bit", word);
        for (int code_bit = 0; code_bit < CODE_BITS; code_bit++) begin
          values.push_back(inject_setting(kind, word, code_bit));

          // keep a batch of 96 frames inside one class's window of 128
          if (values.size() == 24 || kind == 2 && word == 7 && code_bit == CODE_BITS - 1) begin
            inject_batch(batch % 7, values, SLICE_COUNT);
            total += values.size();
            values.delete();
            batch++;
          end
        end
      end
    end
    $display("cycle %0d: %0d positions injected, each in %0d cells", cycle, total, SLICE_COUNT);
  endtask

  task automatic run_ecc();
    rb_frame single;
    rb_frame double;
    rb_frame clean;
    rb_frame waiting;
    rb_frame burst[$];
    int      armed;
    longint  double_before;
    logic [31:0] no_bit[$];
    cycle_limit = 90000;
    power_up(8);
    mac.mode = MAC_DRAIN;
    reg_check(REG_INJECT);

    // single-bit error, read back by a replay
    $display("cycle %0d: single-bit error", cycle);
    reg_write(REG_INJECT, 32'h1);
    reg_check(REG_INJECT);
    wait_cycles(10);
    single = send(2, 3 * CELL_BYTES - 5);
    wait_idle();
    wait_cycles(10);
    reg_check(REG_INJECT);
    if (single.inject[0] != 1)
      model.fail("testbench: the single-bit error was not armed on the first cell");
    send_event(KIND_NACK, 2, single.seq);
    wait_cycles(5);
    wait_idle();
    wait_cycles(10);
    reg_check(REG_ECC_SINGLE);
    reg_check(REG_ECC_DOUBLE);

    // double-bit error
    $display("cycle %0d: double-bit error", cycle);
    reg_write(REG_INJECT, 32'h2);
    wait_cycles(10);
    double = send(5, 2 * CELL_BYTES);
    wait_idle();
    wait_cycles(10);
    send_event(KIND_NACK, 5, double.seq);
    wait_cycles(5);
    wait_idle();
    wait_cycles(10);
    reg_check(REG_ECC_DOUBLE);
    reg_check(REG_ECC_SINGLE);
    if (model.ecc_double_seen != 1)
      model.fail($sformatf("the replay of a cell with a double-bit error gave %0d cells with out_error", model.ecc_double_seen));

    // read both again
    wait_cycles(REPLACE_GAP);
    send_event(KIND_NACK, 5, double.seq);
    send_event(KIND_NACK, 2, single.seq);
    wait_cycles(5);
    wait_idle();
    wait_cycles(10);
    reg_check(REG_ECC_DOUBLE);
    reg_check(REG_ECC_SINGLE);

    // INJECT written while a one-cell frame enters on every cycle
    $display("cycle %0d: INJECT during traffic", cycle);
    wait_cycles(REPLACE_GAP);
    burst.delete();
    for (int i = 0; i < 48; i++)
      burst.push_back(send(1, CELL_BYTES - i % 7));
    wait_cycles(8);
    reg_write(REG_INJECT, 32'h3);
    wait_idle();
    armed = -1;
    foreach (burst[i])
      if (burst[i].inject[0] != 0)
        armed = i;
    if (armed < 2 || armed == burst.size() - 1)
      model.fail($sformatf("testbench: the error of INJECT did not fall inside the burst (frame %0d)", armed));
    else
      $display("the error of INJECT is in frame %0d of the burst, class 1 seq %0d", armed, burst[armed].seq);
    wait_cycles(REPLACE_GAP);
    double_before = model.ecc_double_seen;
    send_event(KIND_NACK, 1, burst[0].seq);
    wait_cycles(5);
    wait_idle();
    wait_cycles(10);
    if (model.ecc_double_seen != double_before + 1)
      model.fail($sformatf("INJECT written during traffic gave %0d cells with out_error on read-back, expected 1", model.ecc_double_seen - double_before));
    reg_check(REG_ECC_DOUBLE);

    // an AXI reset clears an armed error and its position
    $display("cycle %0d: INJECT cleared by the AXI reset", cycle);
    reg_write(REG_INJECT, inject_setting(1, 5, 33));
    wait_cycles(4);
    pulse_axi_reset(8);
    reg_check(REG_INJECT);
    wait_cycles(10);
    clean = send(3, CELL_BYTES);
    wait_idle();
    wait_cycles(REPLACE_GAP);
    send_event(KIND_NACK, 3, clean.seq);
    wait_cycles(5);
    wait_idle();
    wait_cycles(10);
    reg_check(REG_ECC_SINGLE);

    // a first transmission read from the bank carries the mark
    $display("cycle %0d: double-bit error on a waiting frame", cycle);
    exhaust_credits();
    reg_write(REG_INJECT, 32'h2);
    wait_cycles(10);
    double_before = model.ecc_double_seen;
    waiting = send(4, 2 * CELL_BYTES);
    wait_taken(waiting);
    wait_cycles(20);
    mac.mode = MAC_DRAIN;
    wait_idle();
    wait_cycles(10);
    if (model.ecc_double_seen != double_before + 1)
      model.fail("a waiting cell with a double-bit error left from its bank without out_error");
    reg_check(REG_ECC_DOUBLE);

    // single-bit error on a waiting frame
    exhaust_credits();
    reg_write(REG_INJECT, 32'h1);
    wait_cycles(10);
    waiting = send(6, 4 * CELL_BYTES);
    wait_taken(waiting);
    wait_cycles(20);
    mac.mode = MAC_DRAIN;
    wait_idle();
    wait_cycles(10);
    reg_check(REG_ECC_SINGLE);

    // the core reset clears the counters
    $display("cycle %0d: counters after a core reset", cycle);
    pulse_core_reset(4);
    wait_ready(CHAIN_BUILD_MAX + 20);
    reg_check(REG_ECC_SINGLE);
    reg_check(REG_ECC_DOUBLE);
    reg_check(REG_ACK_DROPPED);
    reg_check(REG_FREE_CELLS);

    // every code bit of every word in every slice
    sweep_positions();
    reg_check(REG_ECC_SINGLE);
    reg_check(REG_ECC_DOUBLE);
    reg_check(REG_FREE_CELLS);

    // the position's strobes, and a BIT past the last code bit
    $display("cycle %0d: INJECT position fields", cycle);
    reg_write(REG_INJECT, 32'hFFFF_FFFC, 4'b0110);
    reg_check(REG_INJECT);
    reg_write(REG_INJECT, inject_setting(0, 2, 5), 4'b0010);
    reg_check(REG_INJECT);
    no_bit.delete();
    no_bit.push_back(inject_setting(2, 2, 72));
    no_bit.push_back(inject_setting(1, 6, 127));
    no_bit.push_back(inject_setting(3, 0, 100));
    inject_batch(3, no_bit, 1);

    // random frames read back once more
    source.auto_fill = 1;
    source.max_cells = 20;
    partner.automatic_acks = 1;
    partner.ack_delay = 200;
    wait_cycles(600);
    final_sweep();
  endtask

  // ---------------------------------------------------------------
  // Run 4: one-cell frames of one class, each acknowledged
  // ---------------------------------------------------------------

  task automatic run_one_class();
    longint in_start;
    longint out_start;
    int     start;
    int     window;
    window = 1500;
    cycle_limit = 4500;
    power_up(8);
    source.auto_fill = 1;
    source.classes.delete();
    source.classes.push_back(3);
    source.max_cells = 1;
    source.short_percent = 100;
    mac.mode = MAC_DRAIN;
    partner.automatic_acks = 1;
    partner.per_frame = 1;
    partner.spacing = 0;
    partner.ack_delay = 32;
    partner.nack_delay = 6;
    partner.nack_max_cells = 1;
    nack_bound = 1;
    wait_cycles(300);
    start = cycle;
    in_start = model.cells_in;
    out_start = model.cells_out;
    partner.nack_after.push_back(start + 700);
    wait_cycles(window);
    $display("one class: %0d cells in and %0d out in %0d cycles, %0d NACKs", model.cells_in - in_start,
             model.cells_out - out_start, window, partner.nacks_sent);
    if (model.cells_in - in_start != window)
      model.fail($sformatf("one-cell frames of one class: %0d cells entered in %0d cycles", model.cells_in - in_start, window));
    if (model.cells_out - out_start < window - REPLAY_SWITCH_IDLE * partner.nacks_sent)
      model.fail($sformatf("one-cell frames of one class: %0d cells left in %0d cycles", model.cells_out - out_start, window));
    if (partner.nacks_sent != 1)
      model.fail("testbench: the NACK was not sent");
    final_sweep();
  endtask

  // ---------------------------------------------------------------
  // Run 5: ACK/NACK rules
  // ---------------------------------------------------------------

  task automatic run_acks();
    rb_frame frames0[$];
    rb_frame frames1[$];
    rb_frame f;
    logic [15:0] base;
    logic [15:0] pair_low[4];
    logic [15:0] pair_high[4];
    int pair_limit[4];
    int pair_start[5];
    int count;
    cycle_limit = 22000;
    power_up(8);
    check_register_map();
    mac.mode = MAC_DRAIN;

    // interleaved ACKs of two classes whose chains share a tail word
    $display("cycle %0d: interleaved ACKs of classes 0 and 1", cycle);
    frames0.push_back(send(0, 3 * CELL_BYTES));
    frames0.push_back(send(0, 2 * CELL_BYTES - 10));
    frames1.push_back(send(1, 2 * CELL_BYTES));
    frames1.push_back(send(1, CELL_BYTES));
    frames0.push_back(send(0, CELL_BYTES));
    wait_idle();
    send_event(KIND_ACK, 0, 0);
    send_event(KIND_ACK, 1, 0);
    wait_cycles(40);
    reg_check(REG_FREE_CELLS);

    // reuse every free cell with other classes
    source.classes.delete();
    for (int c = 2; c < CLASS_COUNT; c++)
      source.classes.push_back(c);
    source.auto_fill = 1;
    partner.automatic_acks = 1;
    partner.ack_delay = 30;
    wait_cycles(1500);
    source.auto_fill = 0;
    wait_idle();
    wait_partner();
    partner.automatic_acks = 0;
    wait_cycles(REPLACE_GAP + 4);

    // read the older frames of classes 0 and 1 back
    send_event(KIND_NACK, 0, 1);
    send_event(KIND_NACK, 1, 1);
    wait_cycles(5);
    wait_idle();
    wait_cycles(REPLACE_GAP + 4);
    send_event(KIND_ACK, 0, 2);
    send_event(KIND_ACK, 1, 1);
    wait_cycles(40);

    // many ACKs of two classes in alternate cycles
    for (int i = 0; i < 40; i++)
      f = send(i % 2, (1 + i % 3) * CELL_BYTES);
    wait_idle();
    wait_cycles(REPLACE_GAP + 4);
    for (int i = 0; i < 20; i++) begin
      send_event(KIND_ACK, 0, model.next_seq[0] - 20 + i);
      send_event(KIND_ACK, 1, model.next_seq[1] - 20 + i);
    end
    wait_cycles(80);
    reg_check(REG_ACK_DROPPED);
    reg_check(REG_FREE_CELLS);

    // ACK and NACK of one class in consecutive cycles
    $display("cycle %0d: ACK and NACK in consecutive cycles", cycle);
    base = model.next_seq[2];
    for (int i = 0; i < 8; i++)
      f = send(2, (2 + i) * CELL_BYTES - 7);
    wait_idle();
    wait_cycles(REPLACE_GAP + 4);
    pair_start[0] = cycle;
    send_event(KIND_NACK, 2, base + 1);
    send_event(KIND_ACK, 2, base + 1);
    wait_cycles(60);
    wait_idle();
    pair_start[1] = cycle;
    send_event(KIND_NACK, 2, base + 2);
    send_event(KIND_ACK, 2, base + 4);
    wait_cycles(60);
    wait_idle();
    pair_start[2] = cycle;
    send_event(KIND_ACK, 2, base + 5);
    send_event(KIND_NACK, 2, base + 4);
    wait_cycles(60);
    wait_idle();
    pair_start[3] = cycle;
    send_event(KIND_NACK, 2, base + 6);
    send_event(KIND_NACK, 2, base + 6);
    wait_cycles(5);
    wait_idle();
    wait_cycles(60);
    pair_start[4] = cycle;

    // count the starts of the frames up to each ACK after it came, the frame already chosen at most
    pair_low = '{base + 1, base + 2, base, base + 6};
    pair_high = '{base + 1, base + 4, base + 5, base + 6};
    pair_limit = '{1, 1, 0, 2};
    for (int p = 0; p < 4; p++) begin
      count = 0;
      foreach (model.sop_log[i])
        if (model.sop_log[i].cls == 2 && !model.sop_log[i].resume
            && seq_offset(model.sop_log[i].seq, pair_low[p]) <= seq_offset(pair_high[p], pair_low[p])
            && model.sop_log[i].cycle >= pair_start[p] && model.sop_log[i].cycle < pair_start[p + 1])
          count++;
      $display("class 2 seq %0d to %0d started %0d times after pair %0d", pair_low[p], pair_high[p], count, p + 1);
      if (count > pair_limit[p])
        model.fail($sformatf("class 2 seq %0d to %0d started %0d times after pair %0d, at most %0d allowed",
                             pair_low[p], pair_high[p], count, p + 1, pair_limit[p]));
    end
    reg_check(REG_ACK_DROPPED);

    // ACK/NACKs outside the window, and unknown kinds
    $display("cycle %0d: ACK/NACKs outside the window", cycle);
    base = model.next_seq[3];
    for (int i = 0; i < 4; i++)
      f = send(3, CELL_BYTES + 3 * i);
    wait_idle();
    wait_cycles(REPLACE_GAP + 4);
    send_event(KIND_ACK, 3, base + 9);
    wait_cycles(REPLACE_GAP + 4);
    send_event(KIND_ACK, 3, base + 1);
    wait_cycles(REPLACE_GAP + 4);
    send_event(KIND_ACK, 3, base);
    wait_cycles(REPLACE_GAP + 4);
    send_event(KIND_NACK, 3, base + 7);
    wait_cycles(REPLACE_GAP + 4);
    send_event(KIND_NACK, 3, base + 1);
    wait_cycles(REPLACE_GAP + 4);
    send_event(KIND_ACK, 6, model.next_seq[6] + 3);
    send_event(2'b00, 4, 0);
    send_event(2'b11, 5, 0);
    wait_cycles(REPLACE_GAP + 4);
    reg_check(REG_ACK_DROPPED);

    // a NACK for the frame after the newest sent acknowledges the others
    send_event(KIND_NACK, 3, model.next_seq[3]);
    wait_cycles(40);
    if (start_cycle_of(3, base + 3, 1, 0) >= 0)
      model.fail("a NACK for the frame after the newest one sent replayed a frame");
    reg_check(REG_ACK_DROPPED);
    reg_check(REG_FREE_CELLS);

    // judge the window of class 7 in bit 4
    // The frame count brings the next sequence number to 16 modulo 32, so that the window's
    // limit differs from the oldest frame in bit 4 with 16 to 47 frames outstanding.
    $display("cycle %0d: window edges of class 7", cycle);
    count = 16 + (32 - int'(model.next_seq[7] % 32)) % 32;
    for (int i = 0; i < count; i++)
      f = send(7, CELL_BYTES);
    wait_idle();
    wait_cycles(REPLACE_GAP + 4);
    send_event(KIND_ACK, 7, model.next_seq[7] - 1);
    wait_cycles(REPLACE_GAP + 4);
    reg_check(REG_ACK_DROPPED);
    reg_check(REG_FREE_CELLS);

    // acknowledge frames never sent
    send_event(KIND_ACK, 7, model.next_seq[7] + 2);
    wait_cycles(REPLACE_GAP + 4);
    send_event(KIND_NACK, 7, model.next_seq[7] + 1);
    wait_cycles(REPLACE_GAP + 4);
    reg_check(REG_ACK_DROPPED);
    reg_check(REG_FREE_CELLS);

    // hold a NACK behind an entering frame
    // The NACK names the frame after one that is still entering while credits are withheld.
    // The loop holds it until that frame has ended and is described, so it must come back
    // from its waiting entry with the right range end.
    $display("cycle %0d: NACK while its class streams in", cycle);
    exhaust_credits();
    base = model.next_seq[4];
    frames0.delete();
    for (int i = 0; i < 3; i++)
      frames0.push_back(send(4, 40 * CELL_BYTES));
    release_credits(2);
    while (frames0[0].cells_taken < 12)
      @(tick);
    send_event(KIND_NACK, 4, base + 1);
    wait_cycles(80);
    mac.mode = MAC_DRAIN;
    wait_idle();
    wait_cycles(REPLACE_GAP + 4);
    reg_check(REG_ACK_DROPPED);
    reg_check(REG_FREE_CELLS);
    stalled_newest_acks();
    ack_rewind_each_class();
    waiting_pairs_each_turn();
    late_acks_after_nack();
    sweep_and_check();
    foreach (loop_cases[i])
      fold_case(loop_cases[i]);
    finish_run();
  endtask

  // ACK of a class's newest frame while that frame waits for credits
  // The ACK takes the frame's tail pair off the class chain at once, and its splice waits for
  // the frame's last read. The frames stall with 5 to 10 cells unread, more than the read
  // sequencer learns ahead, so that its link reads meet the frame's end in both phases. In
  // the second pass a frame of the same class enters while the splice waits, and the link
  // word that its first cell writes leads the read to the stalled frame's last cell.
  task automatic stalled_newest_acks();
    rb_frame stalled;
    rb_frame behind;
    int      start;
    string   follower;
    for (int entering = 0; entering < 2; entering++) begin
      follower = entering ? "a frame of its class entering" : "nothing behind it";
      $display("cycle %0d: ACK of the newest frame stalled for credits, %s", cycle, follower);
      for (int unread = 5; unread <= 10; unread++) begin
        for (int cells = unread + 1; cells <= unread + 2; cells++) begin
          exhaust_credits();
          stalled = send(5, cells * CELL_BYTES - 9);
          release_credits(cells - unread);
          wait_taken(stalled);
          wait_cycles(12);
          send_event(KIND_ACK, 5, stalled.seq);
          wait_cycles(20);
          if (entering) begin
            behind = send(5, (1 + cells % 3) * CELL_BYTES);
            wait_taken(behind);
            wait_cycles(8);
          end

          // return the credits: the stalled frame must end, and its class go on
          start = cycle;
          mac.mode = MAC_DRAIN;
          wait_idle(400);
          if (stalled.cells_left != stalled.cells)
            model.fail($sformatf("%s, stalled with %0d cells unread and acknowledged, sent %0d of its cells",
                                 stalled.name(), unread, stalled.cells_left));
          $display("cycle %0d: %0d cells, %0d unread, ended in %0d cycles", cycle, cells, unread, cycle - start);

          // acknowledge the class's frames and the credit filler
          wait_cycles(REPLACE_GAP + 4);
          send_event(KIND_ACK, 5, model.next_seq[5] - 1);
          send_event(KIND_ACK, 7, model.next_seq[7] - 1);
          wait_cycles(REPLACE_GAP + 4);
        end
      end
    end
    reg_check(REG_ACK_DROPPED);
    reg_check(REG_FREE_CELLS);
  endtask

  // ---------------------------------------------------------------
  // Run 6: credit return
  // ---------------------------------------------------------------

  task automatic credit_window(string label, int window);
    longint starved_before;
    longint out_start;
    longint given_start;
    int     starved;
    starved_before = mac_starved;
    out_start = model.cells_out;
    given_start = mac.credits_given;
    wait_cycles(window);
    starved = int'(mac_starved - starved_before);
    $display("%s: %0d cells out and %0d credits returned in %0d cycles, MAC side empty when it could take a cell in %0d cycles",
             label, model.cells_out - out_start, mac.credits_given - given_start, window, starved);
    if (starved * 100 > window)
      model.fail($sformatf("%s: the MAC side ran empty in %0d of %0d cycles while cells waited", label, starved, window));
  endtask

  always @(tick) begin
    if (model.ready && out_reset === 1'b0 && mac.occupancy == 0 && model.unsent_first > 20
        && (mac.mode == MAC_DRAIN || mac.mode == MAC_PERCENT || (mac.mode == MAC_BURSTS && mac.burst_on)))
      mac_starved++;
  end

  task automatic run_credits();
    int values[$];
    cycle_limit = 9000;
    power_up(8);
    source.auto_fill = 1;
    source.max_cells = 40;
    partner.automatic_acks = 1;
    partner.ack_delay = 64;
    mac.mode = MAC_PERCENT;
    mac.percent = 77;
    wait_cycles(300);
    credit_window("credits at 77%", 1800);
    mac.mode = MAC_BURSTS;
    mac.burst_min = 5;
    mac.burst_max = 60;
    credit_window("credits in bursts", 1500);

    // CREDITS and its clamp, loaded when out_reset falls
    values = {40, 3, 24, 63, 0, 8, 32};
    foreach (values[i]) begin
      reg_write(REG_CREDITS, 32'(values[i]));
      reg_check(REG_CREDITS);
      pulse_core_reset(4);
      mac.mode = MAC_HOLD;
      wait_ready(CHAIN_BUILD_MAX + 20);
      wait_cycles(100);
      if (model.outs != clamp_credits(values[i]))
        model.fail($sformatf("CREDITS %0d: %0d cells left with no credit returned, expected %0d", values[i], model.outs, clamp_credits(values[i])));
      mac.mode = MAC_PERCENT;
      wait_cycles(150);
    end
    final_sweep();
  endtask

  // ---------------------------------------------------------------
  // Run 7: full storage, express frames and the order of service
  // ---------------------------------------------------------------

  task automatic run_full();
    rb_frame bulk[$];
    rb_frame express_frames[$];
    rb_frame replayed;
    rb_frame stalled;
    rb_frame f;
    int      taken;
    int      cuts_before;
    int      count;
    cycle_limit = 17000;
    power_up(8);
    reg_write(REG_EXPRESS, 32'h51);
    mac.mode = MAC_HOLD;

    // fill the storage with class 7 while no credit returns
    $display("cycle %0d: storage filled with credits withheld", cycle);
    for (int i = 0; i < 8; i++)
      bulk.push_back(send(7, MAX_FRAME_CELLS * CELL_BYTES));
    for (int i = 0; i < 3; i++)
      express_frames.push_back(send(0, MAX_FRAME_CELLS * CELL_BYTES - 11));
    wait_cycles(1500);
    taken = 0;
    foreach (bulk[i])
      if (bulk[i].taken)
        taken++;
    $display("cycle %0d: %0d frames of 144 cells taken, %0d cells stored", cycle, taken, model.stored_upper());
    if (in_ready === 1'b1)
      model.fail("in_ready is high with the storage full");
    if (taken < 6)
      model.fail($sformatf("only %0d frames of 144 cells were taken into an empty storage", taken));

    // return credits and acknowledge: nothing may deadlock
    cuts_before = model.cut_log.size();
    mac.mode = MAC_DRAIN;
    partner.automatic_acks = 1;
    partner.ack_delay = 16;
    wait_idle(8000);
    wait_partner();
    if (model.cut_log.size() == cuts_before)
      model.fail("no express frame cut a waiting class 7 frame");
    partner.automatic_acks = 0;
    wait_cycles(40);
    fill_every_cell(4);
    short_frames_at_fill();
    refill_under_reads(3);

    // order of service among waiting frames
    $display("cycle %0d: order of service", cycle);
    replayed = send(6, CELL_BYTES);
    wait_idle();
    exhaust_credits();
    f = send(5, 3 * CELL_BYTES);
    f = send(5, CELL_BYTES);
    f = send(2, 2 * CELL_BYTES);
    f = send(2, CELL_BYTES);
    f = send(6, 2 * CELL_BYTES);
    f = send(1, CELL_BYTES);
    f = send(4, CELL_BYTES);
    f = send(3, 5 * CELL_BYTES);
    wait_taken(f);
    send_event(KIND_NACK, 6, replayed.seq);
    wait_cycles(30);
    model.strict_order = 1;
    mac.mode = MAC_DRAIN;
    wait_idle();
    model.strict_order = 0;

    // acknowledge a stalled frame with the storage full
    // Class 1 is brought to a sequence number of 8 modulo 16 with all its frames
    // acknowledged. The stalled frame's cells are the only free ones once the ACK frees them,
    // so a splice released before the frame's last read lets the next frame overwrite them.
    // The stalled frame is its class's newest, so the ACK takes its tail pair off the chain.
    $display("cycle %0d: ACK during a stalled frame with the storage full", cycle);
    count = (24 - int'(model.next_seq[1] % 16)) % 16;
    for (int i = 0; i < count; i++)
      f = send(1, CELL_BYTES);
    wait_idle();
    wait_cycles(REPLACE_GAP + 4);
    if (model.arrived_ack[1] != model.next_seq[1])
      send_event(KIND_ACK, 1, model.next_seq[1] - 1);
    wait_cycles(REPLACE_GAP + 4);
    exhaust_credits();
    stalled = send(1, MAX_FRAME_CELLS * CELL_BYTES);
    release_credits(4);
    wait_taken(stalled);

    // fill the storage behind it
    // The frames enter back to back, so the last one starts with exactly 144 cells free, at 876
    // cells stored, and leaves 10 free.
    count = 876 - int'(model.stored_upper());
    while (count > 0) begin
      f = send(7, ((count > MAX_FRAME_CELLS) ? MAX_FRAME_CELLS : count) * CELL_BYTES);
      count -= MAX_FRAME_CELLS;
    end
    f = send(7, 134 * CELL_BYTES);
    wait_taken(f);
    $display("cycle %0d: %0d cells stored", cycle, model.stored_upper());
    f = send(2, MAX_FRAME_CELLS * CELL_BYTES);
    wait_cycles(10);
    send_event(KIND_ACK, 1, stalled.seq);
    wait_cycles(200);
    mac.mode = MAC_DRAIN;
    wait_idle();
    sweep_and_check();
    foreach (pool_cases[i])
      fold_case(pool_cases[i]);
    finish_run();
  endtask

  // ---------------------------------------------------------------
  // Run 8: preemption
  // ---------------------------------------------------------------

  function int expected_cut(int length, int frag, int first);
    int cells;
    cells = (length + CELL_BYTES - 1) / CELL_BYTES;
    if (length < MIN_CUT_FRAME)
      return -1;
    for (int i = first; i < cells - 1; i++)
      if (i + 1 >= 1 + frag && length - CELL_BYTES * (i + 1) >= MIN_CUT_REMAINDER)
        return i;
    return -1;
  endfunction

  function int cut_after(int cls, logic [15:0] seq, int after);
    foreach (model.cut_log[i])
      if (model.cut_log[i].cls == cls && model.cut_log[i].seq == seq && model.cut_log[i].cycle >= after)
        return model.cut_log[i].index;
    return -1;
  endfunction

  task automatic run_preempt();
    int      sizes[$];
    rb_frame p;
    rb_frame e;
    rb_frame f;
    int      start;
    int      expected;
    int      latest;
    int      got;
    int      release_cycle;
    logic [15:0] class5_first;
    logic [15:0] base;
    cycle_limit = 16000;
    power_up(8);
    reg_write(REG_EXPRESS, 32'h01);
    mac.mode = MAC_DRAIN;

    // cut positions for each FRAG_SIZE, with the express frame waiting
    sizes = {74, 123, 124, 128, 251, 252, 300, 512, 1000};
    for (int frag = 0; frag < 4; frag++) begin
      reg_write(REG_FRAG_SIZE, 32'(frag));
      wait_cycles(12);
      foreach (sizes[k]) begin
        exhaust_credits();
        p = send(2, sizes[k]);
        wait_taken(p);
        wait_cycles(15);
        start = cycle;
        if (p.cells <= 2) begin
          // let the express frame enter just after the first cell is chosen, so a cut after it is possible
          release_credits(1);
          wait_cycles(1);
          e = send(0, CELL_BYTES);
          wait_taken(e);
          release_credits(8);
          mac.mode = MAC_DRAIN;
          wait_idle();
          got = cut_after(2, p.seq, start);
          expected = expected_cut(sizes[k], frag, 0);
          $display("FRAG_SIZE %0d, %0d bytes: cut after cell %0d, legal first cut %0d", frag, sizes[k], got, expected);
        end
        else begin
          release_credits(1);
          while (p.cells_left < 1)
            @(tick);
          e = send(0, 2 * CELL_BYTES);
          wait_taken(e);
          wait_cycles(15);
          mac.mode = MAC_DRAIN;
          wait_idle();
          // the cut falls at the first legal point from cell 1 on, or from cell 2 on when the express frame is seen a cell late
          got = cut_after(2, p.seq, start);
          expected = expected_cut(sizes[k], frag, 1);
          latest = expected_cut(sizes[k], frag, 2);
          $display("FRAG_SIZE %0d, %0d bytes: cut after cell %0d, expected %0d or %0d", frag, sizes[k], got, expected, latest);
          if (got != expected && got != latest)
            model.fail($sformatf("FRAG_SIZE %0d: a %0d-byte frame with an express frame waiting is cut after cell %0d, expected %0d or %0d",
                                 frag, sizes[k], got, expected, latest));
        end
      end
    end

    // a NACK for the class of the cut frame
    $display("cycle %0d: NACK for the class of the cut frame", cycle);
    reg_write(REG_FRAG_SIZE, 32'h0);
    wait_cycles(12);
    class5_first = model.next_seq[5];
    for (int i = 0; i < 3; i++)
      f = send(5, CELL_BYTES);
    wait_idle();
    exhaust_credits();
    p = send(5, 10 * CELL_BYTES);
    wait_taken(p);
    wait_cycles(15);
    release_credits(1);
    while (p.cells_left < 1)
      @(tick);
    e = send(0, 20 * CELL_BYTES);
    wait_taken(e);
    wait_cycles(15);
    release_credits(3);
    wait_cycles(30);
    if (model.suspended == null)
      model.fail("the class 5 frame is not cut while the express frame waits for credits");
    reg_check(REG_STATUS);
    send_event(KIND_NACK, 5, class5_first + 1);
    wait_cycles(30);
    start = cycle;
    mac.mode = MAC_DRAIN;
    wait_idle();
    reg_check(REG_STATUS);
    release_cycle = start_cycle_of(5, class5_first + 1, 1, start);
    got = -1;
    foreach (model.sop_log[i])
      if (model.sop_log[i].resume && model.sop_log[i].cls == 5 && model.sop_log[i].cycle >= start)
        got = model.sop_log[i].cycle;
    if (got < 0 || release_cycle < 0 || release_cycle < got)
      model.fail("the cut class 5 frame did not resume before its class started again at the NACKed frame");

    // an ACK for frames that are being replayed
    $display("cycle %0d: ACK during a replay", cycle);
    base = model.next_seq[6];
    for (int i = 0; i < 6; i++)
      f = send(6, 20 * CELL_BYTES);
    wait_idle();
    wait_cycles(REPLACE_GAP + 4);
    send_event(KIND_NACK, 6, base);
    start = cycle;
    while (start_cycle_of(6, base + 1, 1, start) < 0 && cycle - start < 500)
      @(tick);
    send_event(KIND_ACK, 6, base + 3);
    wait_cycles(REPLACE_GAP + 4);
    while (start_cycle_of(6, base + 4, 1, start) < 0 && cycle - start < 800)
      @(tick);
    send_event(KIND_ACK, 6, base + 4);
    wait_idle();
    if (start_cycle_of(6, base + 2, 1, start) >= 0 || start_cycle_of(6, base + 3, 1, start) >= 0)
      model.fail("frames acknowledged during their class's replay were sent again");
    if (start_cycle_of(6, base + 5, 1, start) < 0)
      model.fail("the replay did not go on after the acknowledged frames");
    express_behind_bypass();
    frag_size_behind_bypass();
    final_sweep();
  endtask

  // ---------------------------------------------------------------
  // Run 9: rotating classes of one-cell frames
  // ---------------------------------------------------------------

  task automatic rotate_phase(int classes, int window);
    longint in_start;
    longint out_start;
    source.classes.delete();
    for (int c = 0; c < classes; c++)
      source.classes.push_back(c);
    source.rotate = 1;
    wait_cycles(100);
    in_start = model.cells_in;
    out_start = model.cells_out;
    partner.nack_after.push_back(cycle + window / 2);
    wait_cycles(window);
    $display("%0d classes in rotation: %0d cells in and %0d out in %0d cycles", classes, model.cells_in - in_start,
             model.cells_out - out_start, window);
    if (model.cells_in - in_start != window || model.cells_out - out_start < window - REPLAY_SWITCH_IDLE)
      model.fail($sformatf("%0d classes of one-cell frames in rotation do not move one cell a cycle", classes));
  endtask

  task automatic run_rotate();
    cycle_limit = 30000;
    power_up(8);
    source.auto_fill = 1;
    source.max_cells = 1;
    source.short_percent = 100;
    mac.mode = MAC_DRAIN;
    partner.automatic_acks = 1;
    partner.per_frame = 1;
    partner.spacing = 0;
    partner.ack_delay = 64;
    partner.nack_delay = 8;
    partner.nack_max_cells = 1;
    rotate_phase(4, 1200);
    rotate_phase(8, 1200);
    nack_rounds_under_writes(16);
    nack_entries_under_writes();
    final_sweep();
  endtask

  // ---------------------------------------------------------------
  // Run 10: latency bounds
  // ---------------------------------------------------------------

  task automatic run_latency();
    rb_frame sent[$];
    rb_frame f;
    rb_frame busy;
    longint  checks_before;
    int      cells;
    int      t;
    int      got;
    cycle_limit = 6000;
    power_up(8);
    reg_write(REG_EXPRESS, 32'h01);
    mac.mode = MAC_DRAIN;

    // frames into an idle egress
    $display("cycle %0d: first transmission into an idle egress", cycle);
    checks_before = model.first_bound_checks;
    cells = 0;
    for (int i = 0; i < 24; i++) begin
      f = send(i % CLASS_COUNT, rng.range(1, 6 * CELL_BYTES));
      sent.push_back(f);
      cells += f.cells;
      wait_idle();
      wait_cycles(rng.range(0, 5));
    end

    // back to back
    for (int i = 0; i < 12; i++) begin
      f = send(rng.range(0, CLASS_COUNT - 1), rng.range(1, 8 * CELL_BYTES));
      cells += f.cells;
    end
    wait_idle();
    $display("%0d cells checked against the 6-cycle bound", model.first_bound_checks - checks_before);
    if (model.first_bound_checks - checks_before != cells)
      model.fail($sformatf("only %0d of %0d cells were seen against the 6-cycle bound", model.first_bound_checks - checks_before, cells));

    // NACK into an idle egress, one for each class
    $display("cycle %0d: replay from an idle egress", cycle);
    checks_before = model.replay_bound_checks;
    for (int c = 0; c < CLASS_COUNT; c++) begin
      wait_cycles(REPLACE_GAP + 4);
      send_event(KIND_NACK, c, sent[c].seq);
      wait_cycles(5);
      wait_idle();
    end
    if (model.replay_bound_checks - checks_before != CLASS_COUNT)
      model.fail($sformatf("only %0d of %0d replays were seen against the 13-cycle bound", model.replay_bound_checks - checks_before, CLASS_COUNT));

    // replay behind a preemptable frame on the egress: no gap
    $display("cycle %0d: replay behind a busy egress", cycle);
    wait_cycles(REPLACE_GAP + 4);
    busy = send(3, 60 * CELL_BYTES);
    while (busy.cells_left < 20)
      @(tick);
    send_event(KIND_NACK, 4, model.next_seq[4] - 1);
    wait_idle();
    got = start_cycle_of(4, model.next_seq[4] - 1, 1, busy.first_sop_cycle);
    if (got != busy.last_eop_cycle + 1)
      model.fail($sformatf("the replay behind a busy egress starts in cycle %0d, the frame on the egress ended in cycle %0d",
                           got, busy.last_eop_cycle));
    replay_into_line();
    cut_into_line();

    // express replay cuts a preemptable frame on the egress
    $display("cycle %0d: express replay cuts a frame on the egress", cycle);
    wait_cycles(REPLACE_GAP + 4);
    busy = send(3, 60 * CELL_BYTES);
    while (busy.cells_left < 20)
      @(tick);
    t = cycle + 2;
    send_event(KIND_NACK, 0, model.next_seq[0] - 1);
    wait_idle();
    got = start_cycle_of(0, model.next_seq[0] - 1, 1, t);
    if (got < 0 || got > t + REPLAY_LATENCY)
      model.fail($sformatf("the express replay for the NACK in cycle %0d starts in cycle %0d, more than %0d cycles later",
                           t, got, REPLAY_LATENCY));
    if (cut_after(3, busy.seq, t) < 0)
      model.fail("the express replay did not cut the preemptable frame on the egress");

    // the egress is idle again
    checks_before = model.first_bound_checks;
    f = send(5, 4 * CELL_BYTES);
    wait_idle();
    if (model.first_bound_checks - checks_before != 4)
      model.fail("the 6-cycle bound did not hold again once the egress was idle");
    waiting_rewind_each_class();
    final_sweep();
  endtask

  // ---------------------------------------------------------------
  // Runs 11 and 12: random traffic with register changes
  // ---------------------------------------------------------------

  task automatic run_random();
    logic [31:0] data;
    logic [1:0]  response;
    int          segments;
    cycle_limit = 9000;
    power_up(8);
    source.auto_fill = 1;
    source.offer_percent = 90;
    partner.automatic_acks = 1;
    partner.nack_max_cells = 40;
    segments = 6;
    for (int s = 0; s < segments; s++) begin
      reg_write(REG_EXPRESS, 32'(rng.range(0, 255)));
      reg_write(REG_FRAG_SIZE, 32'(rng.range(0, 3)));
      case (rng.range(0, 2))
        0: mac.mode = MAC_DRAIN;
        1: begin
          mac.mode = MAC_PERCENT;
          mac.percent = rng.range(50, 95);
        end
        default: mac.mode = MAC_BURSTS;
      endcase
      partner.ack_delay = rng.range(20, 150);
      partner.nack_after.push_back(cycle + rng.range(50, 500));
      $display("cycle %0d: segment %0d, EXPRESS 0x%02h, FRAG_SIZE %0d, MAC mode %0d", cycle, s,
               model.express.value_now, model.frag_size.value_now, mac.mode);
      for (int k = 0; k < 5; k++) begin
        wait_cycles(rng.range(40, 160));
        reg_read(12'(4 * rng.range(0, 9)), data, response);
        if (rng.chance(20))
          send_event(2'b11, rng.range(0, 7), 16'(rng.range(0, 65535)));
      end
      if (s == 3) begin
        $display("cycle %0d: AXI reset during traffic", cycle);
        pulse_axi_reset(8);
      end
    end
    final_sweep();
  endtask

  // ---------------------------------------------------------------
  // Controller corner cases, called from the runs above
  // ---------------------------------------------------------------

  // Acknowledge every stored frame and check that all cells are free again
  task automatic release_stored();
    wait_cycles(REPLACE_GAP + 4);
    for (int c = 0; c < CLASS_COUNT; c++)
      if (model.arrived_ack[c] != model.next_seq[c])
        send_event(KIND_ACK, c, model.next_seq[c] - 1);
    wait_cycles(40);
    reg_check(REG_FREE_CELLS);
  endtask

  // Fill every cell with credits withheld, then let the frames drain
  // A 144-cell frame that starts at 876 cells stored, right behind the frame before it, takes
  // the last free cell, so the pools are empty and no frame start is permitted while the frames
  // are read out. They must still leave at one a cycle, apart from the credit loop at the start
  // and a few frame ends.
  localparam int FULL_DRAIN_SLACK = 32;

  task automatic fill_every_cell(int cls);
    rb_frame f;
    int      count;
    int      start;
    longint  out_start;
    $display("cycle %0d: every cell filled, then read out", cycle);
    exhaust_credits();
    count = 876 - int'(model.stored_upper());
    while (count > 0) begin
      f = send(cls, ((count > MAX_FRAME_CELLS) ? MAX_FRAME_CELLS : count) * CELL_BYTES);
      count -= MAX_FRAME_CELLS;
    end
    f = send(cls, MAX_FRAME_CELLS * CELL_BYTES - 21);
    wait_taken(f);
    wait_cycles(20);
    $display("cycle %0d: %0d cells stored", cycle, model.stored_upper());
    if (model.stored_upper() != HANDOUT_CELLS)
      model.fail($sformatf("testbench: %0d cells stored, not every cell", model.stored_upper()));
    reg_check(REG_FREE_CELLS);
    mac.mode = MAC_DRAIN;
    start = cycle;
    out_start = model.cells_out;
    wait_idle(3000);
    $display("cycle %0d: %0d cells read out in %0d cycles", cycle, model.cells_out - out_start, cycle - start);
    if (cycle - start > int'(model.cells_out - out_start) + FULL_DRAIN_SLACK)
      model.fail($sformatf("%0d stored cells took %0d cycles to leave with credits returned on every cycle",
                           model.cells_out - out_start, cycle - start));

    // free them again
    release_stored();
  endtask

  // Hold 817 cells, then offer one-cell frames back to back behind a frame
  // Behind a frame the admission's free count lags by the 3 cells in flight, so a frame start
  // is permitted with up to 876 cells stored. The last one-cell frame starts at exactly 876 and
  // must still be taken in the cycle it is offered.
  localparam int HELD_FILL = 817;
  localparam int HELD_SHORT_FRAMES = 40;
  localparam int HELD_LAST_START = HANDOUT_CELLS - MAX_FRAME_CELLS;

  task automatic short_frames_at_fill();
    rb_frame f;
    rb_frame lead;
    int      count;
    int      refused;
    int      start;
    $display("cycle %0d: one-cell frames back to back with %0d cells stored", cycle, HELD_FILL);
    exhaust_credits();
    count = HELD_FILL - int'(model.stored_upper());
    while (count > 0) begin
      f = send(7, ((count > MAX_FRAME_CELLS) ? MAX_FRAME_CELLS : count) * CELL_BYTES);
      count -= MAX_FRAME_CELLS;
    end
    wait_taken(f);
    wait_cycles(8);

    // count the cycles in which a cell is offered and not taken
    lead = send(3, 20 * CELL_BYTES - 7);
    for (int i = 0; i < HELD_SHORT_FRAMES; i++)
      f = send((i % 2 == 0) ? 2 : 5, 1 + i);
    while (lead.cells_taken == 0)
      @(tick);
    refused = 0;
    start = cycle;
    while (f.cells_taken < f.cells && cycle - start < 400) begin
      @(tick);
      if (in_valid === 1'b1 && in_ready !== 1'b1)
        refused++;
    end
    $display("cycle %0d: %0d cells stored, a cell refused in %0d cycles", cycle, model.stored_upper(), refused);
    if (model.stored_upper() != HELD_LAST_START + 1)
      model.fail($sformatf("testbench: the phase ends with %0d cells stored, where its last frame should start at %0d",
                           model.stored_upper(), HELD_LAST_START));
    if (refused > 0)
      model.fail($sformatf("in_ready fell in %0d cycles of one-cell frames with %0d cells stored", refused, model.stored_upper()));

    // send and free them again
    mac.mode = MAC_DRAIN;
    wait_idle();
    release_stored();
  endtask

  // Fill the last free cells again and again while stored frames are read out
  // Each 144-cell frame that fills the storage starts at 876 cells stored, right behind a
  // 3-cell frame, so no frame start can be permitted behind it, and only its own open state
  // keeps the reads off a slice whose pool holds the free cells that its last cells need. Each
  // round frees the oldest 144-cell frame and the oldest 3-cell frame once they have left, and
  // sends another pair into their cells, which moves the reads against the last writes. The 147
  // cells of a pair are exactly what a frame start needs at an idle port, and the 144-cell frame
  // then starts with the 3-cell frame's cells still unseen by the admission. The odd cells of
  // the fill go to another class, so that every round frees exactly one pair's cells.
  localparam int REFILL_ROUNDS = 8;
  localparam int REFILL_LEAD_CLASS = 1;
  localparam int REFILL_LEAD_CELLS = 3;

  task automatic refill_under_reads(int cls);
    rb_frame frames[$];
    rb_frame leads[$];
    rb_frame f;
    int      count;
    $display("cycle %0d: the last free cells filled %0d times while stored frames are read", cycle, REFILL_ROUNDS);
    exhaust_credits();

    // fill up to the last frame back to back
    count = HELD_LAST_START - int'(model.stored_upper()) - REFILL_ROUNDS * REFILL_LEAD_CELLS;
    for (int round = 0; round < REFILL_ROUNDS; round++)
      leads.push_back(send(REFILL_LEAD_CLASS, REFILL_LEAD_CELLS * CELL_BYTES));
    if (count % MAX_FRAME_CELLS != 0)
      f = send(5, (count % MAX_FRAME_CELLS) * CELL_BYTES);
    for (int i = 0; i < count / MAX_FRAME_CELLS; i++)
      frames.push_back(send(cls, MAX_FRAME_CELLS * CELL_BYTES));
    f = send(cls, MAX_FRAME_CELLS * CELL_BYTES);
    frames.push_back(f);
    while (f.cells_taken == 0)
      @(tick);
    mac.mode = MAC_DRAIN;
    wait_taken(f);
    if (model.stored_upper() != HANDOUT_CELLS)
      model.fail($sformatf("testbench: the fill ends with %0d cells stored, not every cell", model.stored_upper()));

    // free the oldest pair once it has left and fill its cells again
    for (int round = 0; round < REFILL_ROUNDS; round++) begin
      while (frames[0].cells_left < frames[0].cells || leads[0].cells_left < leads[0].cells)
        @(tick);
      send_event(KIND_ACK, REFILL_LEAD_CLASS, leads[0].seq);
      send_event(KIND_ACK, cls, frames[0].seq);
      void'(leads.pop_front());
      void'(frames.pop_front());
      leads.push_back(send(REFILL_LEAD_CLASS, REFILL_LEAD_CELLS * CELL_BYTES));
      f = send(cls, MAX_FRAME_CELLS * CELL_BYTES);
      frames.push_back(f);
      wait_taken(f);
      if (model.stored_upper() != HANDOUT_CELLS)
        model.fail($sformatf("testbench: round %0d ends with %0d cells stored, not every cell", round, model.stored_upper()));
    end
    $display("cycle %0d: %0d cells stored, %0d cells out", cycle, model.stored_upper(), model.cells_out);

    // send and free them again
    wait_idle();
    release_stored();
  endtask

  // NACK a class that holds no frame since a core reset, then send it frames
  // The class's frames were acknowledged before the reset, so its oldest frame's running count
  // is left from before. The NACK names frame 0, which is inside the window, so it is accepted
  // and must leave the class with no cell to send.
  task automatic nack_after_core_reset(int cls);
    rb_frame f;
    $display("cycle %0d: NACK of class %0d with no frame held since a core reset", cycle, cls);
    source.auto_fill = 0;
    mac.mode = MAC_DRAIN;
    wait_idle();
    f = send(cls, 3 * CELL_BYTES);
    wait_idle();
    wait_partner();
    wait_cycles(REPLACE_GAP + 4);
    if (model.arrived_ack[cls] != model.next_seq[cls])
      send_event(KIND_ACK, cls, model.next_seq[cls] - 1);
    wait_cycles(REPLACE_GAP + 4);
    pulse_core_reset(4);
    wait_ready(CHAIN_BUILD_MAX + 20);
    send_event(KIND_NACK, cls, model.next_seq[cls]);
    wait_cycles(40);
    reg_check(REG_ACK_DROPPED);
    reg_check(REG_FREE_CELLS);

    // frames of the class that go straight through, then frames read from the banks
    for (int i = 0; i < 3; i++)
      f = send(cls, (3 - i) * CELL_BYTES - 9 * i);
    wait_idle();
    exhaust_credits();
    for (int i = 0; i < 3; i++)
      f = send(cls, (2 + i) * CELL_BYTES - 5);
    wait_taken(f);
    wait_cycles(20);
    mac.mode = MAC_DRAIN;
    wait_idle();
  endtask

  // Replay 2 to 5 cells read ahead behind a bypassed frame, with a new frame right behind it
  // The new frame's first cell enters in the slot of the commit to the read-ahead cells. Behind
  // up to 4 replayed cells its cells wait in the bypass line, and behind 5 they come from their
  // banks, so the new frame follows the replay without an idle slot. Then replays of 3 and 4
  // cells wait behind a frame that the line still delays by one slot, and the frame that starts
  // at that frame's end enters the line behind 3 and comes from its banks behind 4.
  task automatic replay_into_line();
    rb_frame lost;
    rb_frame busy;
    rb_frame behind;
    rb_frame after;
    int      got;
    for (int cells = 2; cells <= 5; cells++) begin
      $display("cycle %0d: replay of %0d cells behind a bypassed frame, a frame behind both", cycle, cells);
      lost = send(4, cells * CELL_BYTES - 3);
      wait_idle();
      wait_cycles(REPLACE_GAP + 4);
      busy = send(3, 24 * CELL_BYTES);
      behind = send(5, 10 * CELL_BYTES - 1);
      while (busy.cells_left < 8)
        @(tick);
      send_event(KIND_NACK, 4, lost.seq);
      wait_idle();
      got = start_cycle_of(4, lost.seq, 1, busy.first_sop_cycle);
      if (got != busy.last_eop_cycle + 1)
        model.fail($sformatf("the replay of %0d cells starts in cycle %0d, the bypassed frame ended in cycle %0d",
                             cells, got, busy.last_eop_cycle));
      if (behind.first_sop_cycle != got + cells)
        model.fail($sformatf("the frame behind a replay of %0d cells started in cycle %0d, the replay ended in cycle %0d",
                             cells, behind.first_sop_cycle, got + cells - 1));
      wait_cycles(REPLACE_GAP + 4);
    end

    // a replay behind a lagged frame
    for (int cells = 3; cells <= 4; cells++) begin
      $display("cycle %0d: replay of %0d cells behind a lagged frame, a frame behind both", cycle, cells);
      lost = send(6, cells * CELL_BYTES - 7);
      wait_idle();
      wait_cycles(REPLACE_GAP + 4);
      lost = send(4, CELL_BYTES - 5);
      wait_idle();
      wait_cycles(REPLACE_GAP + 4);
      busy = send(3, 24 * CELL_BYTES);
      behind = send(5, 30 * CELL_BYTES);
      after = send(2, 6 * CELL_BYTES - 2);
      while (busy.cells_left < 8)
        @(tick);
      send_event(KIND_NACK, 4, lost.seq);
      while (behind.cells_left < 8)
        @(tick);
      send_event(KIND_NACK, 6, model.next_seq[6] - 1);
      wait_idle();
      got = start_cycle_of(6, model.next_seq[6] - 1, 1, behind.first_sop_cycle);
      if (behind.first_sop_cycle != busy.last_eop_cycle + 2)
        model.fail($sformatf("the frame behind a replay of 1 cell started in cycle %0d, the bypassed frame ended in cycle %0d",
                             behind.first_sop_cycle, busy.last_eop_cycle));
      if (got != behind.last_eop_cycle + 1)
        model.fail($sformatf("the replay behind a lagged frame starts in cycle %0d, the lagged frame ended in cycle %0d",
                             got, behind.last_eop_cycle));
      if (after.first_sop_cycle != got + cells)
        model.fail($sformatf("the frame behind a replay of %0d cells and a lagged frame started in cycle %0d, the replay ended in cycle %0d",
                             cells, after.first_sop_cycle, got + cells - 1));
      wait_cycles(REPLACE_GAP + 4);
    end
  endtask

  // Find the cycle in which a cut frame resumed, or -1.
  function int resume_cycle_of(int cls, logic [15:0] seq, int after);
    foreach (model.sop_log[i])
      if (model.sop_log[i].cls == cls && model.sop_log[i].seq == seq && model.sop_log[i].resume && model.sop_log[i].cycle >= after)
        return model.sop_log[i].cycle;
    return -1;
  endfunction

  // Cut a bypassed frame with an express replay of 1 to 5 cells read ahead behind it
  // The rest of the cut frame waits in the bypass line behind up to 4 replayed cells, and
  // behind 5 it is suspended and read from its banks. Either way it resumes right after the
  // replay's last cell.
  task automatic cut_into_line();
    rb_frame lost;
    rb_frame busy;
    int      got;
    int      resumed;
    for (int cells = 1; cells <= 5; cells++) begin
      $display("cycle %0d: express replay of %0d cells read ahead, cutting a bypassed frame", cycle, cells);
      lost = send(0, cells * CELL_BYTES - 3);
      wait_idle();
      wait_cycles(REPLACE_GAP + 4);
      busy = send(3, 48 * CELL_BYTES);
      while (busy.cells_left < 8)
        @(tick);
      send_event(KIND_NACK, 0, lost.seq);
      wait_idle();
      got = start_cycle_of(0, lost.seq, 1, busy.first_sop_cycle);
      resumed = resume_cycle_of(3, busy.seq, busy.first_sop_cycle);
      if (got < 0 || cut_after(3, busy.seq, busy.first_sop_cycle) < 0)
        model.fail($sformatf("the express replay of %0d cells did not cut the bypassed frame", cells));
      else if (resumed != got + cells)
        model.fail($sformatf("the frame cut by an express replay of %0d cells resumed in cycle %0d, the replay ended in cycle %0d",
                             cells, resumed, got + cells - 1));
      wait_cycles(REPLACE_GAP + 4);
    end
  endtask

  // Write EXPRESS while a replay waits in the read-ahead buffer behind a bypassed frame
  // Class 4 turns express behind a preemptable frame of class 3, then preemptable behind an
  // express frame of class 0. A replay that leaves 8 cycles or more after the write response
  // must carry the new rank. In the first turn it may cut the bypassed frame as soon as it is
  // express. In the second it must follow the bypassed frame without a gap, which shows that
  // it was read ahead.
  task automatic express_behind_bypass();
    rb_frame   lost;
    rb_frame   busy;
    tb_axi_op  op;
    int        got;
    int        cut;
    bit        preempt;
    for (int turn = 0; turn < 2; turn++) begin
      $display("cycle %0d: EXPRESS written while a replay of class 4 waits behind a bypassed frame, turn %0d", cycle, turn);
      reg_write(REG_EXPRESS, (turn == 0) ? 32'h01 : 32'h11);
      wait_cycles(12);
      lost = send(4, 3 * CELL_BYTES - 5);
      wait_idle();
      wait_cycles(REPLACE_GAP + 4);
      busy = send((turn == 0) ? 3 : 0, 60 * CELL_BYTES);
      while (busy.cells_left < 8)
        @(tick);
      send_event(KIND_NACK, 4, lost.seq);
      wait_cycles(30);
      op = axi.write(REG_EXPRESS, (turn == 0) ? 32'h11 : 32'h01, 4'hF);
      wait_op(op);
      wait_idle();

      // find the replay and check its rank
      got = start_cycle_of(4, lost.seq, 1, busy.first_sop_cycle);
      cut = cut_after(busy.cls, busy.seq, busy.first_sop_cycle);
      preempt = 1;
      foreach (model.sop_log[i])
        if (model.sop_log[i].cycle == got && model.sop_log[i].cls == 4 && !model.sop_log[i].resume)
          preempt = model.sop_log[i].preempt;
      $display("replay starts in cycle %0d, %0d cycles after the write response, with out_preempt %0b; bypassed frame %s",
               got, got - op.response_cycle, preempt, (cut >= 0) ? $sformatf("cut after cell %0d", cut) : "not cut");
      if (got < 0)
        model.fail("the replay of class 4 behind a bypassed frame did not start");
      else if (got >= op.response_cycle + 8 && preempt != (turn == 1))
        model.fail($sformatf("the replay read ahead behind a bypassed frame leaves with out_preempt %0b, %0d cycles after EXPRESS was written",
                             preempt, got - op.response_cycle));
      else if (got < op.response_cycle + 8 && !(turn == 0 && cut >= 0))
        model.fail($sformatf("testbench: the replay of class 4 starts in cycle %0d, less than 8 cycles after the write response in cycle %0d",
                             got, op.response_cycle));
      if (turn == 1 && got != busy.last_eop_cycle + 1)
        model.fail($sformatf("testbench: the replay starts in cycle %0d, not right after the bypassed frame's end in cycle %0d",
                             got, busy.last_eop_cycle));
      wait_cycles(REPLACE_GAP + 4);
    end
  endtask

  // Write FRAG_SIZE while a replay waits in the read-ahead buffer behind a bypassed frame
  // The replay of class 4 holds a two-cell frame that cannot be cut and a ten-cell frame,
  // of which two cells are read ahead. An express replay of class 0 waits behind them, so
  // the ten-cell frame is cut as soon as FRAG_SIZE 3, written while it waited, allows.
  task automatic frag_size_behind_bypass();
    rb_frame   express_lost;
    rb_frame   short_lost;
    rb_frame   long_lost;
    rb_frame   busy;
    tb_axi_op  op;
    int        got;
    int        cut;
    $display("cycle %0d: FRAG_SIZE written while a replay of class 4 waits behind a bypassed frame", cycle);
    reg_write(REG_EXPRESS, 32'h01);
    reg_write(REG_FRAG_SIZE, 32'h0);
    wait_cycles(12);
    express_lost = send(0, 3 * CELL_BYTES);
    short_lost = send(4, CELL_BYTES + 6);
    long_lost = send(4, 10 * CELL_BYTES);
    wait_idle();
    wait_cycles(REPLACE_GAP + 4);
    busy = send(3, 60 * CELL_BYTES);
    while (busy.cells_left < 8)
      @(tick);
    send_event(KIND_NACK, 4, short_lost.seq);
    wait_cycles(30);
    send_event(KIND_NACK, 0, express_lost.seq);
    op = axi.write(REG_FRAG_SIZE, 32'h3, 4'hF);
    wait_op(op);
    wait_idle();
    got = start_cycle_of(4, long_lost.seq, 1, busy.first_sop_cycle);
    cut = cut_after(4, long_lost.seq, busy.first_sop_cycle);
    $display("ten-cell frame starts in cycle %0d, %0d cycles after the write response, cut after cell %0d",
             got, got - op.response_cycle, cut);
    if (got < op.response_cycle + 8 || got != busy.last_eop_cycle + 3)
      model.fail($sformatf("testbench: the ten-cell frame starts in cycle %0d, not right behind the two-cell frame at the bypassed frame's end in cycle %0d",
                           got, busy.last_eop_cycle));
    else if (cut < 0)
      model.fail("testbench: the ten-cell frame was not cut by the express replay");
    else if (cut < expected_cut(long_lost.length, 3, 0))
      model.fail($sformatf("the frame read ahead under FRAG_SIZE 0 is cut after cell %0d, FRAG_SIZE 3 allows cell %0d first",
                           cut, expected_cut(long_lost.length, 3, 0)));
    reg_write(REG_FRAG_SIZE, 32'h0);
    wait_cycles(REPLACE_GAP + 4);
  endtask

  // ACK during each class's replay, then read the frames after it with their lengths looked up
  // The ACK's range holds the frame on the egress, so the class rewinds to the frame after the
  // range at that frame's end, and the read sequencer looks up the lengths of its next six
  // frames again. Two more frames follow, so that all six are described. All their lengths
  // differ, so a length that is not placed at its depth shows in out_eop and out_bytes.
  task automatic ack_rewind_each_class();
    rb_frame     f;
    logic [15:0] base;
    int          start;
    for (int c = 0; c < CLASS_COUNT; c++) begin
      $display("cycle %0d: ACK during a replay of class %0d, lengths looked up again", cycle, c);
      base = model.next_seq[c];
      f = send(c, 40 * CELL_BYTES);
      f = send(c, CELL_BYTES - c);
      f = send(c, CELL_BYTES - 2 * c - 1);
      for (int i = 0; i < 8; i++)
        f = send(c, ((i == 0) ? 24 : 8 + i) * CELL_BYTES - 8 * c - i - 1);
      wait_idle();
      wait_cycles(REPLACE_GAP + 4);
      send_event(KIND_NACK, c, base);
      start = cycle;
      wait_cycles(REPLACE_GAP + 1);
      while (start_cycle_of(c, base, 1, start) < 0 && cycle - start < 200)
        @(tick);
      send_event(KIND_ACK, c, base + 2);
      wait_idle();
      if (start_cycle_of(c, base + 1, 1, start) >= 0 || start_cycle_of(c, base + 2, 1, start) >= 0)
        model.fail($sformatf("class %0d frames acknowledged during their replay were sent again", c));
      if (start_cycle_of(c, base + 8, 1, start) < 0)
        model.fail($sformatf("class %0d did not go on after the frames acknowledged during its replay", c));
      wait_cycles(REPLACE_GAP + 4);
      send_event(KIND_ACK, c, model.next_seq[c] - 1);
      wait_cycles(REPLACE_GAP + 4);
    end
  endtask

  // ACK the frame after a NACKed one while the replay chooses its frames
  // The ACK comes 1 to 16 cycles after the NACK, behind a NACKed frame of 1 or 6 cells and
  // one-cell frames after it, so the replay has chosen the ACKed frame before the ACK takes
  // effect at some delays and not at others. Both cases must occur.
  task automatic late_acks_after_nack();
    rb_frame     f;
    logic [15:0] base;
    int          cls;
    int          nack_cycle;
    int          chosen;
    int          skipped;
    bit          again;
    $display("cycle %0d: ACK of the next frame 1 to 16 cycles after a NACK", cycle);
    partner.automatic_acks = 0;
    mac.mode = MAC_DRAIN;
    chosen = 0;
    skipped = 0;
    foreach (LATE_ACK_FIRST_CELLS[k])
      for (int delay = 1; delay <= REPLACE_GAP; delay++) begin
        cls = (5 + delay + k) % CLASS_COUNT;
        base = model.next_seq[cls];

        // store the NACKed frame and five one-cell frames behind it
        f = send(cls, LATE_ACK_FIRST_CELLS[k] * CELL_BYTES - delay);
        for (int i = 0; i < 5; i++)
          f = send(cls, CELL_BYTES - 2 * i - k);
        wait_idle();
        wait_cycles(REPLACE_GAP + 4);

        // send the NACK and, delay cycles after it, the ACK
        send_event(KIND_NACK, cls, base);
        wait_cycles(delay);
        send_event(KIND_ACK, cls, base + 1);
        wait_cycles(5);
        nack_cycle = model.last_cycle[cls] - delay;
        wait_idle();

        // tell whether the ACKed frame was sent again
        again = (start_cycle_of(cls, base + 1, 1, nack_cycle) >= 0);
        $display("cycle %0d: class %0d ACK %0d cycles after the NACK, seq %0d %s", cycle, cls, delay,
                 base + 1, again ? "sent again" : "skipped");
        if (again)
          chosen++;
        else
          skipped++;
        if (start_cycle_of(cls, base + 5, 1, nack_cycle) < 0)
          model.fail($sformatf("class %0d did not go on after the ACK %0d cycles behind its NACK", cls, delay));
        wait_cycles(REPLACE_GAP + 4);
        send_event(KIND_ACK, cls, model.next_seq[cls] - 1);
        wait_cycles(REPLACE_GAP + 4);
      end
    $display("ACKed frame sent again after %0d pairs and skipped after %0d", chosen, skipped);
    if (chosen == 0 || skipped == 0)
      model.fail("testbench: the late ACKs met the replay's choice on one side only");
    reg_check(REG_ACK_DROPPED);
    reg_check(REG_FREE_CELLS);
  endtask

  // Make the waiting ACKs of two neighbouring classes ready together, at every turn of the pick
  // Of two ACKs of a class two cycles apart, the second waits behind the first one's lookup.
  // A NACK of the class picked last takes the lookup in the cycle in which the first waiting
  // ACK becomes ready, so that the pick finds both ready in the next cycle. Their sequence
  // numbers differ in a bit that the second lacks, and FREE_CELLS shows whether each class
  // freed the frames of its own ACK.
  task automatic waiting_pairs_each_turn();
    int          last;
    int          first;
    int          second;
    bit          found;
    logic [15:0] first_base;
    logic [15:0] second_base;
    logic [15:0] first_seq;
    logic [15:0] second_seq;
    rb_frame     f;
    $display("cycle %0d: two waiting ACKs ready together at each turn of the pick", cycle);
    partner.automatic_acks = 0;
    mac.mode = MAC_DRAIN;
    for (int turn = 0; turn < CLASS_COUNT; turn++) begin
      last = (turn + CLASS_COUNT - 1) % CLASS_COUNT;
      for (int offset = 0; offset < CLASS_COUNT - 2; offset++) begin
        first = (turn + offset) % CLASS_COUNT;
        second = (first + 1) % CLASS_COUNT;

        // store four one-cell frames of each class
        first_base = model.next_seq[first];
        second_base = model.next_seq[second];
        for (int i = 0; i < 4; i++) begin
          f = send(first, CELL_BYTES - i);
          f = send(second, CELL_BYTES - 3 * i - 1);
        end
        wait_idle();
        wait_cycles(REPLACE_GAP + 4);

        // pick a waiting ACK of the class before the turn
        send_event(KIND_ACK, last, model.next_seq[last] - 1);
        send_event(KIND_ACK, last, model.next_seq[last] - 1);
        wait_cycles(REPLACE_GAP + 4);

        // choose ACKs whose sequence numbers differ in a bit that the second one lacks
        found = 0;
        for (int i = 1; i <= 3 && !found; i++)
          for (int j = 1; j <= 3 && !found; j++)
            if (((first_base + 16'(i)) & ~(second_base + 16'(j))) != '0) begin
              first_seq = first_base + 16'(i);
              second_seq = second_base + 16'(j);
              found = 1;
            end
        if (!found)
          model.fail($sformatf("testbench: no pair of ACKs for classes %0d and %0d", first, second));

        send_event(KIND_ACK, first, first_base);
        send_event(KIND_ACK, second, second_base);
        send_event(KIND_ACK, first, first_seq);
        send_event(KIND_ACK, second, second_seq);
        send_event(KIND_NACK, last, model.next_seq[last]);
        wait_cycles(REPLACE_GAP + 4);
        reg_check(REG_FREE_CELLS);

        // acknowledge the rest
        send_event(KIND_ACK, first, model.next_seq[first] - 1);
        send_event(KIND_ACK, second, model.next_seq[second] - 1);
        wait_cycles(REPLACE_GAP + 4);
      end
    end
    reg_check(REG_ACK_DROPPED);
    reg_check(REG_FREE_CELLS);
  endtask

  // NACK every class in consecutive cycles while one-cell frames write a descriptor in every cycle
  // Each NACK's lookup reads up to seven descriptor SRAMs, so the writes of the streaming
  // frames back up in the write buffer and close SRAMs to reads, and a NACK whose lookup finds
  // its SRAMs taken waits for its turn.
  task automatic nack_rounds_under_writes(int rounds);
    logic [15:0] seq;
    int          cls;
    $display("cycle %0d: NACKs of every class while descriptors are written", cycle);
    partner.automatic_acks = 0;
    wait_cycles(REPLACE_GAP + 4);
    for (int round = 0; round < rounds; round++) begin
      for (int c = 0; c < CLASS_COUNT; c++) begin
        cls = (c + round) % CLASS_COUNT;
        seq = model.arrived_ack[cls];
        if (seq_offset(model.sent_limit[cls], seq) >= 2)
          send_event(KIND_NACK, cls, seq);
      end
      wait_cycles(REPLACE_GAP + 24 + round % 5);
    end
    partner.automatic_acks = 1;
  endtask

  // Pick three waiting NACKs in a row while one class writes a descriptor in every cycle
  // A waiting NACK's lookup reads up to seven descriptor SRAMs. The lookups of classes 1 and 2
  // fill both entries of the write buffer, so in the next cycle the SRAM of the first entry is
  // closed to reads while the waiting NACK of class 4 is picked. Its sequence number, outside
  // the window, and the cycle in which the NACKs come step through every SRAM, and a replay of
  // the streaming class reads back every length that the buffer held.
  task automatic nack_entries_under_writes();
    logic [15:0] seq;
    logic [15:0] oldest;
    $display("cycle %0d: NACKs waiting in turn while descriptors are written", cycle);
    source.auto_fill = 0;
    wait_idle();
    wait_partner(2000);
    partner.automatic_acks = 0;
    source.classes.delete();
    source.classes.push_back(7);
    wait_cycles(REPLACE_GAP + 4);
    for (int low = 0; low < 8; low++) begin
      for (int delay = 0; delay < 8; delay++) begin
        source.auto_fill = 1;
        oldest = model.next_seq[7];
        wait_cycles(24 + delay);

        // turn the pick to class 1
        send_event(KIND_ACK, 0, model.next_seq[0] - 1);
        send_event(KIND_ACK, 0, model.next_seq[0] - 1);
        wait_cycles(REPLACE_GAP + 4);

        // wait behind class 4's own lookup, then behind the NACKs of classes 1 and 2
        seq = model.next_seq[4] - 16'(8 + low);
        send_event(KIND_ACK, 4, seq);
        send_event(KIND_NACK, 4, seq);
        wait_cycles(3);
        send_event(KIND_NACK, 1, model.next_seq[1] - 1);
        send_event(KIND_NACK, 2, model.next_seq[2] - 1);
        send_event(KIND_NACK, 1, model.next_seq[1] - 1);
        wait_cycles(REPLACE_GAP + 4);

        // read the streamed frames back and free them
        source.auto_fill = 0;
        wait_idle();
        wait_cycles(REPLACE_GAP + 4);
        send_event(KIND_NACK, 7, oldest);
        wait_cycles(REPLACE_GAP + 4);
        wait_idle();
        wait_cycles(REPLACE_GAP + 4);
        send_event(KIND_ACK, 7, model.next_seq[7] - 1);
        wait_cycles(REPLACE_GAP + 4);
      end
    end
    reg_check(REG_ACK_DROPPED);
    reg_check(REG_FREE_CELLS);
    partner.automatic_acks = 1;
  endtask

  // NACK a class's frame while the class's next frame is on the egress, then another class
  // The rewind waits for the end of the frame on the egress with the lengths that its NACK
  // read, kept in the slot that all classes share. A NACK of another class that comes
  // meanwhile, here outside its window, must leave the slot alone, so the replay must start as
  // soon after the frame's end as it does without that NACK.
  task automatic waiting_rewind_each_class();
    rb_frame first;
    rb_frame busy;
    int      other;
    int      ended;
    int      gap[2];
    for (int c = 0; c < CLASS_COUNT; c++) begin
      other = (c + 2) % CLASS_COUNT;
      for (int with_other = 0; with_other < 2; with_other++) begin
        wait_cycles(REPLACE_GAP + 4);
        first = send(c, 2 * CELL_BYTES - c);
        wait_idle();
        busy = send(c, 40 * CELL_BYTES);
        while (busy.cells_left < 10)
          @(tick);

        // NACK the first frame while the second is on the egress
        send_event(KIND_NACK, c, first.seq);
        if (with_other) begin
          wait_cycles(4);
          send_event(KIND_NACK, other, model.next_seq[other] + 1);
        end
        while (busy.last_eop_cycle < 0)
          @(tick);
        ended = busy.last_eop_cycle;
        wait_idle();
        gap[with_other] = start_cycle_of(c, first.seq, 1, busy.first_sop_cycle) - ended;
        wait_cycles(REPLACE_GAP + 4);
        send_event(KIND_ACK, c, model.next_seq[c] - 1);
      end
      $display("cycle %0d: class %0d replays %0d cycles after its frame's end, %0d with a NACK of class %0d waiting",
               cycle, c, gap[0], gap[1], other);
      if (gap[0] <= 0 || gap[1] > gap[0])
        model.fail($sformatf("the waiting rewind of class %0d replays %0d cycles after its frame's end alone and %0d with a NACK of class %0d",
                             c, gap[0], gap[1], other));
    end
  endtask

  // ---------------------------------------------------------------
  // Free-chain walkers and pools at full storage
  // ---------------------------------------------------------------

  // Fill the storage up to every cell with frames of one class, the last one starting at 876
  // cells stored right behind the frame before it.
  task automatic fill_to_full(int cls);
    rb_frame f;
    int      count;
    count = 876 - int'(model.stored_upper());
    while (count > 0) begin
      f = send(cls, ((count > MAX_FRAME_CELLS) ? MAX_FRAME_CELLS : count) * CELL_BYTES);
      count -= MAX_FRAME_CELLS;
    end
    f = send(cls, MAX_FRAME_CELLS * CELL_BYTES);
    wait_taken(f);
    wait_cycles(20);
    $display("cycle %0d: %0d cells stored", cycle, model.stored_upper());
    if (model.stored_upper() != HANDOUT_CELLS)
      model.fail($sformatf("testbench: %0d cells stored, not every cell", model.stored_upper()));
  endtask

  // Free 151 cells with one ACK at full storage while a 144-cell frame waits to enter
  // With every cell stored, both free chains are down to their tail pairs, so the splice goes
  // onto free chain 0 and its walker alone can reach the freed cells. The frame starts as soon
  // as the admission counts them, and the waiting frames are read from their banks against
  // credits returned on 80% of cycles, so that the reads' link chases take the link port from
  // the walker.
  // Each round offers the frame a few cycles later, so the credits and chases fall differently.
  localparam int STORE_ROUNDS = 8;
  localparam int STORE_FREED[2] = '{MAX_FRAME_CELLS, 7};

  task automatic run_full_store_bank();
    rb_frame freed[$];
    rb_frame late;
    cycle_limit = cycle + 30000;
    power_up(8);
    for (int round = 0; round < STORE_ROUNDS; round++) begin
      $display("cycle %0d: round %0d, %0d cells of class 2 sent and left", cycle, round, STORE_FREED[0] + STORE_FREED[1]);
      freed.delete();
      mac.mode = MAC_DRAIN;
      foreach (STORE_FREED[i])
        freed.push_back(send(2, STORE_FREED[i] * CELL_BYTES));
      wait_idle();
      wait_cycles(REPLACE_GAP + 4);

      // store the remaining cells with credits withheld
      exhaust_credits();
      fill_to_full(4);

      // free the class 2 frames in one splice and offer the frame behind the ACK
      send_event(KIND_ACK, 2, freed[1].seq);
      mac.mode = MAC_PERCENT;
      mac.percent = 80;
      wait_cycles(2 * round);
      late = send(5, MAX_FRAME_CELLS * CELL_BYTES);
      $display("cycle %0d: ACK of class 2 seq %0d, a 144-cell frame of class 5 offered %0d cycles later", cycle,
               freed[1].seq, 2 * round);
      wait_taken(late);
      $display("cycle %0d: the class 5 frame is taken, %0d cells stored", cycle, model.stored_upper());

      // send and free everything again
      mac.mode = MAC_DRAIN;
      wait_idle();
      release_stored();
    end
    sweep_and_check();
  endtask

  // Leave free chain 0's walker holding only cells of slice 2 while pool 2 is full
  // Each class's bank preference starts at its number modulo 4 and moves on by a slice with
  // each cell, so the last of its opening frames is stored in slice 2 and leaves the preference
  // at slice 3. The other opening frames are freed at once. With every cell stored, the last
  // ones are freed one by one, and each splice goes onto free chain 0, which then holds no
  // more cells than free chain 1. Its walker hands the chain's old tail pair and six slice-2
  // cells to the pools and keeps two more slice-2 cells as the new tail pair. One ACK then
  // frees two 144-cell frames onto the same chain, whose walker hands their cells until four
  // slice-2 cells fill its window ahead of the pair whose word it cannot read. One-cell frames
  // of classes 0, 1, 2 and 7 take the free cells of slices 0, 1 and 3 but one, and the ingress
  // stops with the start permission given in every cycle. The waiting frames must still leave
  // once credits return.
  localparam int DEADLOCK_OPENERS[CLASS_COUNT] = '{3, 2, 1, 4, 3, 2, 1, 4};
  localparam int DEADLOCK_TAKERS[4] = '{0, 1, 2, 7};
  localparam int DEADLOCK_TAKES[4] = '{3, 3, 3, 2};

  task automatic run_walker_deadlock();
    rb_frame openers[CLASS_COUNT][$];
    rb_frame bulk[$];
    rb_frame f;
    int      start;
    longint  out_start;
    cycle_limit = cycle + 8000;
    power_up(8);
    mac.mode = MAC_DRAIN;

    // send opening frames of every class and free all but the last of each
    $display("cycle %0d: opening frames of every class", cycle);
    foreach (DEADLOCK_OPENERS[c])
      for (int i = 0; i < DEADLOCK_OPENERS[c]; i++)
        openers[c].push_back(send(c, CELL_BYTES));
    wait_idle();
    wait_cycles(20);
    foreach (openers[c]) begin
      if (openers[c].size() > 1) begin
        send_event(KIND_ACK, c, openers[c][openers[c].size() - 2].seq);
        wait_cycles(10);
      end
    end

    // send the frames that the last ACK frees, then fill the storage with credits withheld
    bulk.push_back(send(7, MAX_FRAME_CELLS * CELL_BYTES));
    bulk.push_back(send(7, MAX_FRAME_CELLS * CELL_BYTES));
    wait_idle();
    wait_cycles(40);
    exhaust_credits();
    fill_to_full(7);

    // free the last opening frames one by one, then the two class 7 frames
    $display("cycle %0d: the last opening frames freed one by one", cycle);
    foreach (openers[c]) begin
      send_event(KIND_ACK, c, openers[c][openers[c].size() - 1].seq);
      wait_cycles(12);
    end
    $display("cycle %0d: ACK of class 7 seq %0d frees %0d cells", cycle, bulk[1].seq, 2 * MAX_FRAME_CELLS);
    send_event(KIND_ACK, 7, bulk[1].seq);
    wait_cycles(40);

    // take the free cells of slices 0, 1 and 3 and stop the ingress
    foreach (DEADLOCK_TAKERS[i])
      for (int k = 0; k < DEADLOCK_TAKES[i]; k++)
        f = send(DEADLOCK_TAKERS[i], CELL_BYTES);
    wait_taken(f);
    wait_cycles(40);
    $display("cycle %0d: ingress stopped with %0d cells stored", cycle, model.stored_upper());

    // return credits and wait for the waiting frames to leave
    mac.mode = MAC_DRAIN;
    start = cycle;
    out_start = model.cells_out;
    wait_idle(3000);
    $display("cycle %0d: %0d cells sent in %0d cycles", cycle, model.cells_out - out_start, cycle - start);
    sweep_and_check();
  endtask

  // ---------------------------------------------------------------
  // Rate phases: one cell in and one out on every cycle
  // ---------------------------------------------------------------

  // The MAC side keeps a backlog of at least 16 cells in its buffer and drains one a cycle, so
  // that it returns a credit in every cycle of a window while the egress loses fewer slots than
  // that. CREDITS at 32 leaves 16 credits to the credit loop, which needs 8 from a commit to the
  // credit's reuse.
  localparam int RATE_BACKLOG = 16;
  localparam int RATE_WINDOW = 200;

  int rate_window_end = 0;

  // cycle in which each watched frame's last cell was taken, and its first end at the port,
  // which a replay of the frame leaves as it was
  rb_frame watched[$];
  int      watched_taken[$];
  int      watched_end[$];

  initial begin : end_watch
    forever begin
      @(tick);
      foreach (watched[i]) begin
        if (watched_taken[i] < 0 && watched[i].cells_taken == watched[i].cells)
          watched_taken[i] = cycle;
        if (watched_end[i] < 0 && watched[i].last_eop_cycle >= 0)
          watched_end[i] = watched[i].last_eop_cycle;
      end
    end
  end

  function void watch(rb_frame f);
    watched.push_back(f);
    watched_taken.push_back(-1);
    watched_end.push_back(-1);
  endfunction

  function int first_end(rb_frame f);
    foreach (watched[i])
      if (watched[i] == f)
        return watched_end[i];
    return -1;
  endfunction

  function int last_taken(rb_frame f);
    foreach (watched[i])
      if (watched[i] == f)
        return watched_taken[i];
    return -1;
  endfunction

  task automatic rate_power_up();
    rate_spec = $test$plusargs("rate_spec");
    power_up(8);
    reg_write(REG_CREDITS, 32'd32);
    pulse_core_reset(4);
    wait_ready(CHAIN_BUILD_MAX + 20);
  endtask

  // Hold the MAC side's buffer until it holds the backlog, then drain it one cell a cycle.
  task automatic mac_backlog();
    mac.mode = MAC_HOLD;
    while (mac.occupancy < RATE_BACKLOG)
      @(tick);
    mac.mode = MAC_DRAIN;
  endtask

  // Fill the MAC side's buffer up to the backlog again before a window. The credit of the cycle
  // in which a hold ends is already low, so the window opens two cycles later.
  task automatic mac_top_up();
    if (mac.occupancy < RATE_BACKLOG)
      mac_backlog();
    wait_cycles(2);
  endtask

  task automatic rate_open(string label, int window = RATE_WINDOW);
    rate_on = 1;
    rate_window_end = rate_cycles + window;
    $display("cycle %0d: %s, window of %0d cycles opens with %0d cells in the MAC buffer", cycle, label, window,
             mac.occupancy);
  endtask

  task automatic rate_close();
    while (rate_cycles < rate_window_end)
      @(tick);
    rate_on = 0;
    $display("cycle %0d: window closes, %0d cycles, %0d cells taken, %0d out so far", cycle, rate_cycles, rate_taken,
             rate_out);
  endtask

  function string cycle_list(int cycles[$]);
    string text;
    text = "";
    foreach (cycles[i])
      if (i < 24)
        text = {text, $sformatf(" %0d", cycles[i])};
    if (cycles.size() > 24)
      text = {text, " ..."};
    return text;
  endfunction

  // Print the window's counts and check that the source and the MAC side kept to full load.
  // A phase that leaves out offers on purpose names them as pauses.
  function void rate_counts(int pauses);
    $display("FIGURE rate_cycles %0d", rate_cycles);
    $display("FIGURE rate_cells_taken %0d", rate_taken);
    $display("FIGURE rate_cells_out %0d", rate_out);
    if (rate_refused_at.size() > 0)
      $display("ingress slots lost in cycles%s", cycle_list(rate_refused_at));
    if (rate_empty_at.size() > 0)
      $display("egress slots empty in cycles%s", cycle_list(rate_empty_at));
    if (rate_offered + pauses != rate_cycles)
      model.fail($sformatf("testbench: a cell was offered in %0d of the %0d cycles of the windows, %0d pauses planned",
                           rate_offered, rate_cycles, pauses));
    if (rate_credits != rate_cycles)
      model.fail($sformatf("testbench: a credit was returned in %0d of the %0d cycles of the windows", rate_credits, rate_cycles));
  endfunction

  // Judge the windows against one cell in and one out per cycle, less the allowed losses.
  function void rate_verdict(string name, int allowed_in, int allowed_out, string allowance, int pauses = 0);
    rate_summary = $sformatf("RATE %s: %0d cycles, %0d cells offered, %0d taken, %0d out, %0d credits returned, %s",
                             name, rate_cycles, rate_offered, rate_taken, rate_out, rate_credits, allowance);
    $display("%s", rate_summary);
    rate_counts(pauses);
    if (rate_taken + allowed_in < rate_offered)
      model.fail($sformatf("%s: %0d cells taken in %0d cycles with a cell offered in %0d, %0d slots lost, %0d allowed",
                           name, rate_taken, rate_cycles, rate_offered, rate_offered - rate_taken, allowed_in));
    if (rate_out + allowed_out < rate_cycles)
      model.fail($sformatf("%s: %0d cells out in %0d cycles with a credit returned in every cycle, %0d slots empty, %0d allowed",
                           name, rate_out, rate_cycles, rate_cycles - rate_out, allowed_out));
  endfunction

  // Judge a latency against its allowance; the window's counts are printed but not judged.
  function void latency_verdict(string name, string what, int figure, int allowed, string basis);
    void'($value$plusargs("latency_allow=%d", allowed));
    if (figure < 0)
      rate_summary = $sformatf("LATENCY %s: %s not seen, %0d cycles allowed (%s)", name, what, allowed, basis);
    else
      rate_summary = $sformatf("LATENCY %s: %s %0d cycles, %0d allowed (%s)", name, what, figure, allowed, basis);
    $display("%s", rate_summary);
    $display("FIGURE latency_cycles %0d", figure);
    $display("window: %0d cycles, %0d cells offered, %0d taken, %0d out", rate_cycles, rate_offered, rate_taken, rate_out);
    rate_counts(0);
    if (figure < 0)
      model.fail($sformatf("%s: %s not seen", name, what));
    else if (figure > allowed)
      model.fail($sformatf("%s: %s %0d cycles, %0d allowed", name, what, figure, allowed));
  endfunction

  // Put an ACK/NACK word in the link partner's queue and return the cycle in which it is at the pins.
  function int send_at(logic [1:0] kind, int cls, logic [15:0] seq);
    send_event(kind, cls, seq);
    return cycle + 1 + partner.raw.size();
  endfunction

  // Replays of 3 and 4 cells read ahead behind a bypassed frame, with frames entering on every cycle
  // The frame behind the bypassed one starts in the slot of the commit to the read-ahead cells,
  // so its cells go to their banks and reach the egress only 6 slots after their own.
  task automatic run_rate_readahead();
    rb_frame lost;
    rb_frame busy;
    rb_frame f;
    int      got;
    int      allowed;
    cycle_limit = 6000;
    rate_power_up();
    mac.mode = MAC_DRAIN;
    allowed = 0;
    for (int cells = 3; cells <= 4; cells++) begin
      lost = send(4, cells * CELL_BYTES - 3);
      wait_idle();
      wait_cycles(REPLACE_GAP + 4);

      // send a bypassed frame and 10-cell frames of another class behind it, back to back
      busy = send(3, 40 * CELL_BYTES);
      for (int i = 0; i < RATE_WINDOW / 10 + 8; i++)
        f = send(5, 10 * CELL_BYTES - i);
      while (busy.cells_left < 1)
        @(tick);
      mac_backlog();
      while (busy.cells_left < 24)
        @(tick);

      // replay the stored frame behind the bypassed one
      rate_open($sformatf("replay of %0d cells read ahead behind a bypassed frame", cells));
      send_event(KIND_NACK, 4, lost.seq);
      rate_close();
      got = start_cycle_of(4, lost.seq, 1, busy.first_sop_cycle);
      $display("cycle %0d: the replay of %0d cells starts in cycle %0d, the bypassed frame ended in cycle %0d", cycle, cells,
               got, busy.last_eop_cycle);
      if (got != busy.last_eop_cycle + 1)
        model.fail($sformatf("testbench: the replay of %0d cells does not follow the bypassed frame", cells));
      if (rate_spec)
        allowed += 6 - cells;

      // stop the offers and free the frames
      source.queue.delete();
      wait_idle();
      release_stored();
    end
    rate_verdict("rate_readahead", 0, allowed, rate_spec ? $sformatf("%0d empty egress slots allowed (6 - L for L = 3 and 4)", allowed)
                                                          : "no slot allowed");
    final_sweep();
  endtask

  // One-cell frames on every cycle with more than 588 cells stored
  // Frames of 144 cells fill the storage to 640 cells with credits withheld, so that most of them
  // wait for the egress. The admission then finds room for two frame starts at a time, where
  // one-cell frames need three. The window ends below 876 cells stored, so every frame start
  // finds 144 cells free.
  task automatic run_rate_fill();
    rb_frame f;
    int      fill;
    int      count;
    cycle_limit = 8000;
    rate_power_up();
    fill = 640;
    void'($value$plusargs("rate_fill=%d", fill));

    // store the frames while the MAC side holds its buffer
    $display("cycle %0d: %0d cells stored with credits withheld", cycle, fill);
    mac.mode = MAC_HOLD;
    count = fill;
    while (count > 0) begin
      f = send(7, ((count > MAX_FRAME_CELLS) ? MAX_FRAME_CELLS : count) * CELL_BYTES);
      count -= MAX_FRAME_CELLS;
    end
    wait_taken(f);
    wait_cycles(40);

    // offer one-cell frames of classes 0 to 6 in turn and drain the MAC side's buffer
    for (int i = 0; i < RATE_WINDOW + 40; i++)
      f = send(i % 7, CELL_BYTES - i % CELL_BYTES);
    mac.mode = MAC_DRAIN;
    wait_cycles(24);
    rate_open($sformatf("one-cell frames with %0d cells stored", model.stored_upper()));
    rate_close();
    $display("cycle %0d: %0d cells stored", cycle, model.stored_upper());
    if (int'(model.stored_upper()) > HANDOUT_CELLS - MAX_FRAME_CELLS)
      model.fail($sformatf("testbench: the window ends with %0d cells stored, fewer than 144 free", model.stored_upper()));
    source.queue.delete();
    rate_verdict("rate_fill", 0, 0, "no slot allowed");
    final_sweep();
  endtask

  // Waiting rewinds of two classes at full load
  // Class 1's frame of 80 cells leaves from its banks and is cut by class 0's express frame of 20
  // cells, while class 1 frames enter behind them on every cycle. A NACK of class 1's cut frame
  // waits for its end and takes the shared slot. A NACK of class 0's older frame then waits for
  // the express frame's end and finds the slot taken, so its replay looks its first length up
  // again. With +rewind_alone only class 0's NACK is sent, and it finds the slot free.
  // The phase rewind_kept is the same case judged on when class 0's replay starts. With its
  // lengths kept, the rewind's first read is chosen in the cycle after the express frame's end and
  // leaves 9 cycles after its choice, and the frame's last cell leaves at least 5 cycles after its
  // own slot, so the replay's first cell leaves at most 5 cycles after that last cell.
  // The phase rate_rewind_moved sends class 0's NACK alone, for the older of two frames, and 6
  // cycles later an ACK of that frame, which moves the waiting rewind on to the other one. That
  // rewind looks its first length up after the express frame's end, and its express replay then
  // cuts the resumed frame of class 1, which must go on leaving meanwhile.
  task automatic run_rate_rewind(string name);
    rb_frame older;
    rb_frame newer;
    rb_frame cut;
    rb_frame express;
    rb_frame f;
    bit      alone;
    bit      moved;
    int      ended;
    int      got;
    int      nack_at;
    cycle_limit = 6000;
    rate_power_up();
    alone = $test$plusargs("rewind_alone");
    moved = (name == "rate_rewind_moved");
    reg_write(REG_EXPRESS, 32'h01);
    mac.mode = MAC_DRAIN;

    // store the express class's older frames
    older = send(0, 2 * CELL_BYTES - 5);
    if (moved)
      newer = send(0, 2 * CELL_BYTES - 6);
    wait_idle();
    wait_cycles(REPLACE_GAP + 4);

    // queue the frames behind a MAC buffer that holds every credit
    exhaust_credits();
    cut = send(1, 80 * CELL_BYTES);
    express = send(0, 20 * CELL_BYTES);
    watch(express);
    for (int i = 0; i < RATE_WINDOW / 10 + 12; i++)
      f = send(1, 10 * CELL_BYTES - i);

    // drain the MAC side once the long frame is entering, so it leaves from its banks
    while (cut.cells_taken < 8)
      @(tick);
    mac.mode = MAC_DRAIN;
    if (moved) begin
      while (express.first_sop_cycle < 0)
        @(tick);
    end
    else begin
      while (express.cells_left < 2)
        @(tick);
    end

    // NACK both classes while the express frame is on the egress
    if (moved) begin
      rate_open("NACK of the express class, then an ACK that moves its rewind on");
      nack_at = send_at(KIND_NACK, 0, older.seq);
      wait_cycles(6);
      void'(send_at(KIND_ACK, 0, older.seq));
      wait_cycles(60);
    end
    else begin
      rate_open(alone ? "NACK of the express class alone" : "NACKs of the cut class and the express class");
      if (!alone)
        send_event(KIND_NACK, 1, cut.seq);
      wait_cycles(2);
      nack_at = send_at(KIND_NACK, 0, older.seq);
      wait_cycles(60);
    end
    if (express.first_sop_cycle < 0 || cut_after(1, cut.seq, cut.first_sop_cycle) < 0)
      model.fail("testbench: the express frame did not cut the frame of class 1");
    ended = first_end(express);
    got = start_cycle_of(0, moved ? newer.seq : older.seq, 1, express.first_sop_cycle);
    $display("cycle %0d: the express frame ends in cycle %0d, its class replays from cycle %0d", cycle, ended, got);
    if (moved) begin
      if (cut_after(1, cut.seq, ended) >= 0)
        $display("the replay of seq %0d cuts the resumed frame of class 1", newer.seq);
      else
        $display("the replay of seq %0d does not cut the resumed frame of class 1", newer.seq);
      if (got < 0)
        model.fail("rate_rewind_moved: the replay of the frame after the ACK did not start in the window");
    end
    rate_close();

    source.queue.delete();
    if (name == "rewind_kept")
      latency_verdict(name, "class 0 replay after the express frame's end", (got < 0 || ended < 0) ? -1 : got - ended, 5,
                      "kept lengths, first read in the cycle after the end");
    else if (moved)
      rate_verdict(name, 0, 0, "no slot allowed");
    else
      rate_verdict(name, 0, rate_spec ? 5 : 0, rate_spec ? "5 empty egress slots allowed (a rewind that looks its length up again)"
                                                         : "no slot allowed");
    final_sweep();
  endtask

  // ---------------------------------------------------------------
  // Directed phases for the plan's review cases
  // ---------------------------------------------------------------

  // Stream frames of one class and size back to back, watching each frame's first end.
  function void stream(int cls, int cells, int count, ref rb_frame frames[$]);
    rb_frame f;
    for (int i = 0; i < count; i++) begin
      f = send(cls, cells * CELL_BYTES - i % 8);
      frames.push_back(f);
      watch(f);
    end
  endfunction

  // Find the newest frame of a list whose first cell has left.
  function int newest_started(rb_frame frames[$]);
    int found;
    found = -1;
    foreach (frames[i])
      if (frames[i].first_sop_cycle >= 0)
        found = i;
    return found;
  endfunction

  // Count the starts of a frame with out_replay after a cycle.
  function int replay_starts(int cls, logic [15:0] seq, int after);
    int count;
    count = 0;
    foreach (model.sop_log[i])
      if (model.sop_log[i].cls == cls && model.sop_log[i].seq == seq && model.sop_log[i].replay
          && !model.sop_log[i].resume && model.sop_log[i].cycle >= after)
        count++;
    return count;
  endfunction

  // Wait until a frame's first cell is taken and return that cycle.
  task automatic wait_first_taken(rb_frame f, output int taken_at);
    while (f.cells_taken < 1)
      @(tick);
    taken_at = cycle;
  endtask

  // NACK of a class that is not on the egress, while one-cell frames of class 0 go straight through
  // The rewind applies in its loop cycle, and the cells that enter meanwhile must go on leaving
  // while the replay's first read is on its way.
  task automatic run_rate_nack_busy();
    rb_frame lost;
    rb_frame frames[$];
    int      nack_at;
    int      got;
    cycle_limit = 6000;
    rate_power_up();
    mac.mode = MAC_DRAIN;

    // one earlier one-cell frame of class 1
    lost = send(1, CELL_BYTES - 7);
    wait_idle();
    wait_cycles(REPLACE_GAP + 4);

    // one-cell frames of class 0 in every cycle, acknowledged as they leave
    partner.automatic_acks = 1;
    partner.ack_delay = 32;
    for (int i = 0; i < RATE_WINDOW + 120; i++)
      frames.push_back(send(0, CELL_BYTES - i % CELL_BYTES));
    mac_backlog();
    wait_cycles(20);
    mac_top_up();

    // NACK the class 1 frame 40 cycles into the window
    rate_open("NACK of class 1 behind one-cell frames of class 0");
    wait_cycles(40);
    nack_at = send_at(KIND_NACK, 1, lost.seq);
    rate_close();
    got = start_cycle_of(1, lost.seq, 1, nack_at);
    $display("cycle %0d: NACK in cycle %0d, replay out in cycle %0d, %0d cycles later", cycle, nack_at, got, got - nack_at);
    if (replay_starts(1, lost.seq, nack_at) != 1)
      model.fail($sformatf("the class 1 frame leaves %0d times with out_replay after its NACK, not once",
                           replay_starts(1, lost.seq, nack_at)));

    source.queue.delete();
    rate_verdict("rate_nack_busy", 0, rate_spec ? REPLAY_SWITCH_IDLE : 0,
                 rate_spec ? $sformatf("%0d empty egress slots allowed (a replay behind cells sent straight through)", REPLAY_SWITCH_IDLE)
                           : "no slot allowed");
    final_sweep();
  endtask

  // NACK of the class that alone sends, for a frame 3 frames back, at full load
  // The rewind waits for the end of the class's frame on the egress, and its replay must follow
  // that end without a gap.
  task automatic run_rate_one_class();
    rb_frame frames[$];
    int      on_egress;
    int      nack_at;
    int      got;
    int      ended;
    cycle_limit = 6000;
    rate_power_up();
    mac.mode = MAC_DRAIN;

    // 3-cell frames of class 0 back to back
    stream(0, 3, RATE_WINDOW / 3 + 40, frames);
    mac_backlog();
    wait_cycles(20);
    mac_top_up();

    // NACK the frame 3 frames before the one on the egress
    rate_open("NACK of class 0 for a frame 3 frames back");
    wait_cycles(40);
    on_egress = newest_started(frames);
    nack_at = send_at(KIND_NACK, 0, frames[on_egress - 3].seq);
    rate_close();

    // find the frame end at which the rewind applies
    got = start_cycle_of(0, frames[on_egress - 3].seq, 1, nack_at);
    ended = -1;
    foreach (frames[i])
      if (ended < 0 && last_taken(frames[i]) + 1 >= nack_at + 3)
        ended = first_end(frames[i]);
    $display("cycle %0d: NACK for seq %0d in cycle %0d; the class's frame on the egress ends in cycle %0d, replay out in cycle %0d",
             cycle, frames[on_egress - 3].seq, nack_at, ended, got);
    if (got < 0)
      model.fail("rate_one_class: the replay of class 0 did not start in the window");

    source.queue.delete();
    rate_verdict("rate_one_class", 0, 0, "no slot allowed");
    final_sweep();
  endtask

  // Replays read ahead behind a bypassed 8-cell frame of class 5, with frames of class 5 back to back
  // Without a pause two one-cell frames of class 2 are replayed and the next frame starts in the
  // commit's slot. With a pause one two-cell frame is replayed, no cell is offered in the commit's
  // slot and the next frame starts one slot later. With two classes the one-cell frames of classes
  // 2 and 3 are NACKed in consecutive cycles.
  task automatic run_rate_behind_bypass(string name, bit pause, bit two_classes);
    rb_frame lost[$];
    rb_frame frames[$];
    rb_frame rest[$];
    rb_frame frame_a;
    rb_frame frame_b;
    int      nack_at;
    int      got[2];
    int      ended;
    string   label;
    cycle_limit = 6000;
    rate_power_up();
    mac.mode = MAC_DRAIN;
    if (two_classes)
      label = "two classes";
    else if (pause)
      label = "no cell in the commit's slot";
    else
      label = "two one-cell frames";

    // the frames to replay, sent earlier
    if (two_classes) begin
      lost.push_back(send(2, CELL_BYTES - 11));
      lost.push_back(send(3, CELL_BYTES - 12));
    end
    else if (pause) begin
      lost.push_back(send(2, 2 * CELL_BYTES - 11));
    end
    else begin
      lost.push_back(send(2, CELL_BYTES - 11));
      lost.push_back(send(2, CELL_BYTES - 12));
    end
    wait_idle();
    wait_cycles(REPLACE_GAP + 4);

    // 8-cell frames of class 5 back to back; the last of the first batch is frame A
    stream(5, 8, 12, frames);
    frame_a = frames[frames.size() - 1];
    if (!pause)
      stream(5, 8, RATE_WINDOW / 8 + 8, rest);
    mac_backlog();
    while (frames[7].cells_taken < 1)
      @(tick);
    mac_top_up();

    // NACK as the frame before A enters, so that the replay is in hand at A's end and not at the
    // end of the frame before
    rate_open({"replay behind a bypassed 8-cell frame, ", label});
    while (frames[frames.size() - 2].cells_taken < 1)
      @(tick);
    nack_at = send_at(KIND_NACK, lost[0].cls, lost[0].seq);
    if (two_classes)
      void'(send_at(KIND_NACK, lost[1].cls, lost[1].seq));

    // leave the commit's slot without a cell: queue the next frames once A has entered
    if (pause) begin
      while (frame_a.cells_taken < frame_a.cells)
        @(tick);
      stream(5, 8, RATE_WINDOW / 8 + 8, rest);
    end
    rate_close();

    frame_b = rest[0];
    ended = first_end(frame_a);
    foreach (got[i])
      got[i] = (i < lost.size()) ? start_cycle_of(lost[i].cls, lost[i].seq, 1, nack_at) : -1;
    $display("cycle %0d: NACK in cycle %0d, frame A taken up to cycle %0d and out up to cycle %0d, replays out in cycles %0d and %0d, next frame taken from cycle %0d",
             cycle, nack_at, last_taken(frame_a), ended, got[0], got[1], last_taken(frame_b) - frame_b.cells + 1);
    foreach (lost[i])
      if (got[i] < 0)
        model.fail($sformatf("%s: the replay of class %0d did not start in the window", name, lost[i].cls));
    if (got[0] >= 0 && got[0] < ended)
      model.fail($sformatf("testbench: the replay starts in cycle %0d, before frame A's end in cycle %0d", got[0], ended));

    source.queue.delete();
    if (pause) begin
      pause_behind_lag();
      rate_verdict(name, 0, 1, "1 empty egress slot allowed (the first pause)", 2);
    end
    else begin
      rate_verdict(name, 0, 0, "no slot allowed");
    end
    final_sweep();
  endtask

  // Second window of rate_pause: the same pause behind a lag of 2
  // A two-cell replay of class 3 at a frame end opens the line with the next frame behind it. A
  // two-cell replay of class 2 is then read ahead behind the lagged frame A, no cell is offered in
  // the commit's slot, and the next frame starts one slot later, while the line's last old cell
  // and both replayed cells are still to leave, so it must enter the line at a lag of 3. The
  // line's cells and the replayed cells carry the pause, so no egress slot of this window may
  // be empty.
  task automatic pause_behind_lag();
    rb_frame opener;
    rb_frame lost;
    rb_frame frames[$];
    rb_frame rest[$];
    rb_frame frame_a;
    int      taken_at;
    int      lag;
    int      nack_at;
    int      got;
    int      cycles_before;
    int      out_before;
    wait_idle();
    release_stored();

    // the replays' frames, sent earlier
    opener = send(3, 2 * CELL_BYTES - 13);
    lost = send(2, 2 * CELL_BYTES - 14);
    wait_idle();
    wait_cycles(REPLACE_GAP + 4);

    // 8-cell frames of class 5 back to back, lagged by 2 from the end of frame 4 on
    stream(5, 8, 16, frames);
    frame_a = frames[frames.size() - 1];
    mac_backlog();
    while (frames[3].cells_taken < 1)
      @(tick);
    void'(send_at(KIND_NACK, opener.cls, opener.seq));
    wait_first_taken(frames[5], taken_at);
    while (frames[5].first_sop_cycle < 0)
      @(tick);
    lag = frames[5].first_sop_cycle - taken_at - FIRST_LATENCY;
    $display("cycle %0d: frame 5 leaves %0d cycles after its first cell entered, lag %0d", cycle, frames[5].first_sop_cycle - taken_at, lag);
    if (lag != 2)
      model.fail($sformatf("testbench: the two-cell replay left a lag of %0d on the bypass track, not 2", lag));

    // replay behind the lagged frame A, with no cell in the commit's slot
    cycles_before = rate_cycles;
    out_before = rate_out;
    rate_open("replay behind a lagged 8-cell frame, no cell in the commit's slot");
    while (frames[frames.size() - 2].cells_taken < 1)
      @(tick);
    nack_at = send_at(KIND_NACK, lost.cls, lost.seq);
    while (frame_a.cells_taken < frame_a.cells)
      @(tick);
    stream(5, 8, RATE_WINDOW / 8 + 8, rest);
    rate_close();

    got = start_cycle_of(lost.cls, lost.seq, 1, nack_at);
    $display("cycle %0d: NACK in cycle %0d, frame A taken up to cycle %0d and out up to cycle %0d, replay out in cycle %0d, next frame taken from cycle %0d",
             cycle, nack_at, last_taken(frame_a), first_end(frame_a), got, last_taken(rest[0]) - rest[0].cells + 1);
    if (got < 0)
      model.fail("rate_pause: the replay of class 2 behind the lag did not start in the window");
    if (rate_out - out_before < rate_cycles - cycles_before)
      model.fail($sformatf("rate_pause: %0d cells out in the %0d cycles of the window behind the lag, no slot allowed",
                           rate_out - out_before, rate_cycles - cycles_before));
    source.queue.delete();
  endtask

  // Express replay against a preemptable 100-cell frame on a lagged bypass track
  // A one-cell replay of class 3 at a frame end of class 4 opens the line with the next frame
  // behind it, and the lag stays while a cell enters in every cycle. The express replay of class
  // 1 must then cut the frame on the egress within one fragment. The allowance is the 13-cycle
  // replay bound, plus the line's 4 cells at most that leave before the cut, plus the one cell
  // that completes a fragment of 64 x (1 + FRAG_SIZE) bytes with FRAG_SIZE 0.
  // The first cut leaves a lag of 3. A one-cell express replay of class 2 then cuts the same
  // frame with its rest in the line (k + L = 4), and a two-cell express replay of class 6 cuts
  // the next frame at a lag of 4, which suspends it (k + L = 6). Both must cut, and the model
  // checks the fragments and their order.
  task automatic run_express_lag();
    rb_frame short_lost;
    rb_frame express_lost;
    rb_frame express_one;
    rb_frame express_two;
    rb_frame frames[$];
    int      taken_at;
    int      nack_at;
    int      lag;
    int      got;
    int      cut;
    int      later_at[2];
    int      later_cut[2];
    cycle_limit = 6000;
    rate_power_up();
    reg_write(REG_EXPRESS, 32'h46);
    reg_write(REG_FRAG_SIZE, 32'h0);
    mac.mode = MAC_DRAIN;

    // the replays' frames, sent earlier
    short_lost = send(3, CELL_BYTES - 9);
    express_lost = send(1, 2 * CELL_BYTES - 5);
    express_one = send(2, CELL_BYTES - 3);
    express_two = send(6, 2 * CELL_BYTES - 7);
    wait_idle();
    wait_cycles(REPLACE_GAP + 4);

    // 100-cell frames of class 4 back to back
    stream(4, 100, 4, frames);
    mac_backlog();
    while (frames[0].cells_taken < 40)
      @(tick);
    mac_top_up();

    // open a lag with the one-cell replay at the first frame's end
    rate_open("lag set up, then an express replay against a 100-cell frame", 240);
    void'(send_at(KIND_NACK, 3, short_lost.seq));
    wait_first_taken(frames[1], taken_at);
    while (frames[1].first_sop_cycle < 0)
      @(tick);
    lag = frames[1].first_sop_cycle - taken_at - FIRST_LATENCY;
    $display("cycle %0d: the next frame leaves %0d cycles after its first cell entered, lag %0d", cycle, frames[1].first_sop_cycle - taken_at, lag);
    if (lag < 1)
      model.fail("testbench: the one-cell replay left no lag on the bypass track");

    // NACK the express frame in the middle of the lagged frame
    while (frames[1].cells_taken < 40)
      @(tick);
    nack_at = send_at(KIND_NACK, 1, express_lost.seq);

    // cut again at larger lags, once into the line and once with a suspension
    while (frames[1].cells_taken < 75)
      @(tick);
    later_at[0] = send_at(KIND_NACK, express_one.cls, express_one.seq);
    while (frames[2].cells_taken < 30)
      @(tick);
    later_at[1] = send_at(KIND_NACK, express_two.cls, express_two.seq);
    rate_close();
    got = start_cycle_of(1, express_lost.seq, 1, nack_at);
    cut = cut_after(4, frames[1].seq, nack_at);
    $display("cycle %0d: express NACK in cycle %0d, replay out in cycle %0d; the lagged frame %s", cycle, nack_at, got,
             (cut >= 0) ? $sformatf("is cut after cell %0d", cut) : "is not cut");
    if (got >= 0 && cut < 0)
      model.fail("express_lag: the express replay did not cut the frame on the egress");
    later_cut[0] = cut_after(4, frames[1].seq, later_at[0]);
    later_cut[1] = cut_after(4, frames[2].seq, later_at[1]);
    foreach (later_at[i]) begin
      rb_frame later;
      later = (i == 0) ? express_one : express_two;
      $display("cycle %0d: express NACK of class %0d in cycle %0d, replay out in cycle %0d, cut after cell %0d", cycle,
               later.cls, later_at[i], start_cycle_of(later.cls, later.seq, 1, later_at[i]), later_cut[i]);
      if (later_cut[i] < 0)
        model.fail($sformatf("express_lag: the express replay of class %0d did not cut the lagged frame", later.cls));
    end

    source.queue.delete();
    latency_verdict("express_lag", $sformatf("lag %0d, express replay from the NACK", lag), (got < 0) ? -1 : got - nack_at,
                    REPLAY_LATENCY + 4 + 1, "13-cycle replay bound, 4 line cells, one fragment at FRAG_SIZE 0");
    final_sweep();
  endtask

  // Rewind of the class that alone sends, on a lagged bypass track
  // After the lag is set up, only class 0 sends 4-cell frames, and a NACK for a frame 20 frames
  // back waits for the end of the class's frame on the egress, which is the slot in which that
  // frame's last cell enters. The replay's first cell must leave at most 5 cycles after that
  // frame's last cell: the rewind applies at the end with its lengths kept, its first read is
  // chosen in the next cycle and leaves 9 cycles after its choice, and the frame's last cell
  // leaves at least 5 cycles after its own slot.
  task automatic run_rewind_lag();
    rb_frame short_lost;
    rb_frame opener;
    rb_frame frames[$];
    int      taken_at;
    int      nack_at;
    int      lag;
    int      on_egress;
    int      got;
    int      ended;
    cycle_limit = 6000;
    rate_power_up();
    mac.mode = MAC_DRAIN;

    // the one-cell frame whose replay opens the lag
    short_lost = send(3, CELL_BYTES - 9);
    wait_idle();
    wait_cycles(REPLACE_GAP + 4);

    // a class 0 frame of 40 cells, then 4-cell frames of class 0 back to back
    opener = send(0, 40 * CELL_BYTES);
    stream(0, 4, 70, frames);
    mac_backlog();
    while (opener.cells_taken < 20)
      @(tick);
    mac_top_up();
    rate_open("lag set up, then a NACK of class 0 for a frame 20 frames back", 240);
    void'(send_at(KIND_NACK, 3, short_lost.seq));
    wait_first_taken(frames[0], taken_at);
    while (frames[0].first_sop_cycle < 0)
      @(tick);
    lag = frames[0].first_sop_cycle - taken_at - FIRST_LATENCY;
    $display("cycle %0d: the first 4-cell frame leaves %0d cycles after its first cell entered, lag %0d", cycle,
             frames[0].first_sop_cycle - taken_at, lag);
    if (lag < 1)
      model.fail("testbench: the one-cell replay left no lag on the bypass track");

    // NACK the frame 20 frames before the one on the egress
    while (newest_started(frames) < 24)
      @(tick);
    on_egress = newest_started(frames);
    nack_at = send_at(KIND_NACK, 0, frames[on_egress - 20].seq);
    rate_close();

    // the rewind applies at the end of the first frame whose last cell enters from the loop cycle
    // on, 3 cycles after the NACK, in the slot after the one in which it is taken
    got = start_cycle_of(0, frames[on_egress - 20].seq, 1, nack_at);
    ended = -1;
    foreach (frames[i])
      if (ended < 0 && last_taken(frames[i]) + 1 >= nack_at + 3)
        ended = first_end(frames[i]);
    $display("cycle %0d: NACK for seq %0d in cycle %0d, the frame on the egress ends in cycle %0d, replay out in cycle %0d (%0d cycles after the NACK)",
             cycle, frames[on_egress - 20].seq, nack_at, ended, got, got - nack_at);

    source.queue.delete();
    latency_verdict("rewind_lag", $sformatf("lag %0d, replay after its frame's end", lag), (got < 0 || ended < 0) ? -1 : got - ended, 5,
                    "kept lengths, first read in the cycle after the end");
    final_sweep();
  endtask

  // ---------------------------------------------------------------
  // Directed runs: ACK/NACK meetings in the acknowledge loop
  // ---------------------------------------------------------------

  // An ACK/NACK is registered, looks up its descriptors and reaches its loop cycle 3 cycles
  // after it is at the pins, when its class has nothing waiting.
  localparam int ACK_LOOP_CYCLES = 3;

  // Count the starts of a frame from a cycle on, resumes left out.
  function int starts_from(int cls, logic [15:0] seq, int after);
    int count;
    count = 0;
    foreach (model.sop_log[i])
      if (model.sop_log[i].cls == cls && model.sop_log[i].seq == seq && !model.sop_log[i].resume
          && model.sop_log[i].cycle >= after)
        count++;
    return count;
  endfunction

  // Put an ACK/NACK word at the pins in a given cycle.
  task automatic event_in_cycle(logic [1:0] kind, int cls, logic [15:0] seq, int at_cycle);
    while (cycle + 2 + partner.raw.size() < at_cycle)
      @(tick);
    if (cycle + 2 + partner.raw.size() != at_cycle)
      model.fail($sformatf("testbench: an ACK/NACK planned for cycle %0d reaches the pins in cycle %0d", at_cycle,
                           cycle + 2 + partner.raw.size()));
    send_event(kind, cls, seq);
  endtask

  // Acknowledge every frame of a class that has entered.
  task automatic acknowledge_class(int cls);
    wait_cycles(REPLACE_GAP + 4);
    if (model.arrived_ack[cls] != model.next_seq[cls])
      send_event(KIND_ACK, cls, model.next_seq[cls] - 1);
    wait_cycles(REPLACE_GAP + 4);
  endtask

  // ACK of the NACKed oldest frame while the NACK's rewind waits for a bypassed frame's end
  // The NACK comes while the class's next frame of 36 cells enters and leaves straight through,
  // so its rewind waits for that frame's end, the slot after its last cell is taken. The ACK
  // arrives in each cycle from 10 cycles before that last cell is taken to the cycle in which
  // it leaves. A read leaves 9 cycles after its choice, so a replay of the acknowledged frame
  // whose first cell leaves 13 or more cycles after the ACK was chosen after the ACK's loop
  // cycle, and sends a freed frame again.
  task automatic run_rewind_ack();
    rb_frame oldest;
    rb_frame busy;
    int      first_taken;
    int      last_in;
    int      nack_at;
    int      ack_at;
    int      again_at;
    int      busy_again_at;
    int      moved;
    int      kept;
    cycle_limit = cycle + 9000;
    power_up(8);
    mac.mode = MAC_DRAIN;
    moved = 0;
    kept = 0;
    for (int offset = -10; offset <= FIRST_LATENCY; offset++) begin
      oldest = send(3, 2 * CELL_BYTES - 5);
      wait_idle();
      wait_cycles(REPLACE_GAP + 4);

      // NACK the oldest frame one cycle before the bypassed frame's first cell leaves
      busy = send(3, 36 * CELL_BYTES - 9);
      while (busy.cells_taken == 0)
        @(tick);
      first_taken = cycle;
      last_in = first_taken + busy.cells - 1;
      nack_at = first_taken + FIRST_LATENCY - 1;
      event_in_cycle(KIND_NACK, 3, oldest.seq, nack_at);

      // ACK the NACKed frame around the bypassed frame's end
      ack_at = last_in + offset;
      event_in_cycle(KIND_ACK, 3, oldest.seq, ack_at);
      wait_idle();
      again_at = start_cycle_of(3, oldest.seq, 1, nack_at);
      busy_again_at = start_cycle_of(3, busy.seq, 1, busy.first_sop_cycle + 1);
      $display("cycle %0d: ACK in cycle %0d, %0d cycles from the last cell in, seq %0d %s, seq %0d replayed from cycle %0d",
               cycle, ack_at, offset, oldest.seq,
               (again_at < 0) ? "not sent again" : $sformatf("sent again from cycle %0d (ACK + %0d)", again_at, again_at - ack_at),
               busy.seq, busy_again_at);
      if (again_at < 0)
        moved++;
      else
        kept++;
      if (again_at >= ack_at + ACK_LOOP_CYCLES + 1 + READ_TO_OUT)
        model.fail($sformatf("class 3 seq %0d, freed by the ACK in cycle %0d, is sent again from cycle %0d, %0d cycles after the ACK",
                             oldest.seq, ack_at, again_at, again_at - ack_at));
      if (busy_again_at < 0)
        model.fail($sformatf("class 3 seq %0d is not sent again after the NACK in cycle %0d and the ACK in cycle %0d",
                             busy.seq, nack_at, ack_at));
      acknowledge_class(3);
    end
    $display("the rewind moved past the ACKed frame %0d times and replayed it %0d times", moved, kept);
    if (moved == 0 || kept == 0)
      model.fail("testbench: the ACKs met the waiting rewind on one side only");
    reg_check(REG_ACK_DROPPED);
    reg_check(REG_FREE_CELLS);
    sweep_and_check();
  endtask

  // ACK of the NACKed frame 1 to 4 cycles after the NACK, into an idle egress
  // Five frames of 1, 2 or 3 cells have left. The ACK frees the first replayed frame and moves
  // the replay on to the next one, so every frame from the NACKed one on starts at most once
  // after the NACK, and every one after it exactly once.
  task automatic run_ack_after_nack();
    rb_frame     f;
    logic [15:0] base;
    int          nack_at;
    int          count;
    cycle_limit = cycle + 6000;
    power_up(8);
    mac.mode = MAC_DRAIN;
    for (int cells = 1; cells <= 3; cells++) begin
      for (int delay = 1; delay <= 4; delay++) begin
        base = model.next_seq[2];
        for (int i = 0; i < 5; i++)
          f = send(2, cells * CELL_BYTES - 3 * i - delay);
        wait_idle();
        wait_cycles(REPLACE_GAP + 4);

        // NACK the second frame, then ACK it
        nack_at = cycle + 2;
        send_event(KIND_NACK, 2, base + 1);
        wait_cycles(delay);
        send_event(KIND_ACK, 2, base + 1);
        wait_cycles(5);
        wait_idle();

        // count the starts of each frame after the NACK
        for (int k = 1; k < 5; k++) begin
          count = starts_from(2, base + 16'(k), nack_at);
          $display("cycle %0d: %0d-cell frames, ACK %0d cycles after the NACK, seq %0d started %0d times", cycle, cells,
                   delay, base + 16'(k), count);
          if (count > 1)
            model.fail($sformatf("class 2 seq %0d is sent %0d times after the NACK in cycle %0d and the ACK %0d cycles later",
                                 base + 16'(k), count, nack_at, delay));
          if (k > 1 && count == 0)
            model.fail($sformatf("class 2 seq %0d is not sent again after the NACK in cycle %0d and the ACK %0d cycles later",
                                 base + 16'(k), nack_at, delay));
        end
        acknowledge_class(2);
      end
    end
    reg_check(REG_ACK_DROPPED);
    reg_check(REG_FREE_CELLS);
    sweep_and_check();
  endtask

  // ACK of every frame up to s - 1, and NACK of s 1 to 4 cycles later
  // The newest frame s has one cell, so neither s - 1 nor s has its descriptor written when the
  // ACK frees s - 1. The ACK comes 20 cycles after s has left, or in the cycle after. Every
  // descriptor row of the class first holds a one-cell frame's length, so that a row read
  // before it is written again gives a wrong length. A three-cell frame follows the replay,
  // held for credits so that it is read from the banks, and must leave whole, for a
  // preemptable and an express class. An egress that stops is reset so that the sweep goes on.
  task automatic run_ack_nack_gap();
    rb_frame f;
    rb_frame older;
    rb_frame newest;
    rb_frame next;
    int      taken_at;
    bit      whole;
    cycle_limit = cycle + 12000;
    power_up(8);
    mac.mode = MAC_DRAIN;

    // write every descriptor row of class 0
    for (int batch = 0; batch < 3; batch++) begin
      for (int i = 0; i < 48; i++)
        f = send(0, CELL_BYTES - (i + batch) % 40);
      wait_idle();
      acknowledge_class(0);
    end

    for (int express = 0; express < 2; express++) begin
      reg_write(REG_EXPRESS, (express == 1) ? 32'h01 : 32'h00);
      wait_cycles(CONFIG_SETTLE + 4);
      for (int right_after = 0; right_after < 2; right_after++) begin
        for (int gap = 1; gap <= 4; gap++) begin
          f = send(0, 2 * CELL_BYTES - gap);
          older = send(0, 2 * CELL_BYTES - 7);
          newest = send(0, CELL_BYTES - 11 - gap);
          while (newest.cells_taken == 0)
            @(tick);
          taken_at = cycle;
          if (right_after == 1) begin
            event_in_cycle(KIND_ACK, 0, older.seq, taken_at + FIRST_LATENCY + 1);
          end
          else begin
            wait_idle();
            wait_cycles(REPLACE_GAP + 4);
            send_event(KIND_ACK, 0, older.seq);
          end

          // NACK the newest frame behind the ACK
          wait_cycles(gap);
          send_event(KIND_NACK, 0, newest.seq);
          wait_cycles(REPLACE_GAP + 4);
          wait_idle(400);

          // hold the next frame for credits, so that it is read from the banks
          exhaust_credits();
          next = send(0, 3 * CELL_BYTES - 5 - gap);
          wait_taken(next);
          wait_cycles(8);
          mac.mode = MAC_DRAIN;
          wait_idle(400);
          whole = next.cells_left == next.cells && next.last_eop_cycle >= 0 && source.idle() && model.egress_idle();
          $display("cycle %0d: %s class, ACK %s, NACK %0d cycles behind it, seq %0d %s", cycle,
                   (express == 1) ? "express" : "preemptable", (right_after == 1) ? "right after the newest frame" : "20 cycles after the newest frame",
                   gap, next.seq, whole ? $sformatf("ended in cycle %0d", next.last_eop_cycle) : "not sent whole");
          if (!whole) begin
            model.fail($sformatf("%s is not sent whole after the NACK %0d cycles behind an ACK, and the egress stops", next.name(), gap));
            pulse_core_reset(4);
            wait_ready(CHAIN_BUILD_MAX + 20);
            continue;
          end
          acknowledge_class(0);
        end
      end
    end
    reg_write(REG_EXPRESS, 32'h00);
    reg_check(REG_ACK_DROPPED);
    reg_check(REG_FREE_CELLS);
    sweep_and_check();
  endtask

  // Replay of an express class while credits return on half the cycles
  // With EXPRESS at 0x06, class 6's 40-cell frame stalls on the egress without credits, and
  // frames of classes 5, 3, 7, 1, 0, 2, 5, 3 and 1 wait, class 2's a one-cell frame that has
  // never left. NACKs of the frames that classes 4 and 2 sent last come 5 cycles apart. Class
  // 2's replay must cut class 6's frame and go on with class 2's new frame before class 1.
  task automatic run_express_credits();
    rb_frame busy;
    rb_frame lost4;
    rb_frame lost2;
    rb_frame f;
    int      order[9] = '{5, 3, 7, 1, 0, 2, 5, 3, 1};
    cycle_limit = cycle + 12000;
    power_up(8);
    reg_write(REG_EXPRESS, 32'h06);
    for (int round = 0; round < 8; round++) begin
      $display("cycle %0d: round %0d of the express replay with credits on half the cycles", cycle, round);
      mac.mode = MAC_DRAIN;
      lost4 = send(4, 3 * CELL_BYTES - round);
      lost2 = send(2, 2 * CELL_BYTES - round);
      wait_idle();
      wait_cycles(REPLACE_GAP + 4);

      // stall class 6's frame on the egress with the others waiting behind it
      exhaust_credits();
      busy = send(6, 40 * CELL_BYTES);
      release_credits(6 + round);
      while (busy.cells_left < 6 + round)
        @(tick);
      foreach (order[i])
        f = send(order[i], ((order[i] == 2) ? 1 : 2) * CELL_BYTES - i);
      wait_taken(f);
      wait_cycles(8);

      send_event(KIND_NACK, 4, lost4.seq);
      wait_cycles(5);
      send_event(KIND_NACK, 2, lost2.seq);
      wait_cycles(30);

      // return credits on half the cycles and check the order of service
      model.strict_order = 1;
      mac.percent = 50;
      mac.mode = MAC_PERCENT;
      wait_idle();
      model.strict_order = 0;
      mac.mode = MAC_DRAIN;
      for (int c = 0; c < CLASS_COUNT; c++)
        if (model.arrived_ack[c] != model.next_seq[c])
          send_event(KIND_ACK, c, model.next_seq[c] - 1);
      wait_cycles(REPLACE_GAP + 8);
    end
    reg_write(REG_EXPRESS, 32'h00);
    reg_check(REG_ACK_DROPPED);
    reg_check(REG_FREE_CELLS);
    sweep_and_check();
  endtask

  // A NACK far outside the window, then a valid NACK and a second stray one behind it
  // The first stray NACK, 13,295 frames past the oldest, is dropped. The second, 38,164 past
  // the oldest, is later than the first but not later than the valid NACK, so it must wait
  // and be dropped, and the valid NACK must replay the class's three frames. The partner
  // repeats its NACK when no replay comes, so the sweep goes on.
  task automatic run_stray_nack();
    rb_frame     f;
    logic [15:0] oldest;
    int          nack_at;
    int          replay_at;
    cycle_limit = cycle + 8000;
    power_up(8);
    mac.mode = MAC_DRAIN;
    for (int c = 0; c < CLASS_COUNT; c++) begin
      oldest = model.next_seq[c];
      send_event(KIND_NACK, c, oldest + 16'd13295);
      wait_cycles(REPLACE_GAP + 4);
      for (int i = 0; i < 3; i++)
        f = send(c, (1 + i) * CELL_BYTES - c);
      wait_idle();
      wait_cycles(REPLACE_GAP + 4);

      // send the valid NACK and, 1 to 3 cycles behind it, the second stray one
      nack_at = cycle + 2;
      send_event(KIND_NACK, c, oldest);
      wait_cycles(1 + c % 3);
      send_event(KIND_NACK, c, oldest + 16'd38164);
      replay_at = -1;
      for (int wait_count = 0; wait_count < 60 && replay_at < 0; wait_count++) begin
        @(tick);
        replay_at = start_cycle_of(c, oldest, 1, nack_at);
      end
      $display("cycle %0d: class %0d NACK of seq %0d in cycle %0d, second stray NACK %0d cycles later, %s", cycle, c,
               oldest, nack_at, 1 + c % 3, (replay_at < 0) ? "no replay" : $sformatf("replay from cycle %0d", replay_at));
      if (replay_at < 0) begin
        model.fail($sformatf("class %0d seq %0d is not replayed after its NACK in cycle %0d", c, oldest, nack_at));
        send_event(KIND_NACK, c, oldest);
      end
      wait_idle();
      reg_check(REG_ACK_DROPPED);
      acknowledge_class(c);
    end
    reg_check(REG_FREE_CELLS);
    sweep_and_check();
  endtask

  // ACK/NACK far outside every window 0 to 3 cycles before out_reset falls
  // The chain build after a core reset takes a fixed number of cycles, measured once, so each
  // ACK/NACK is placed by it. Those that arrive while out_reset is high must not be counted.
  task automatic run_reset_ack();
    rb_frame     f;
    int          build;
    int          fall;
    logic [1:0]  kind;
    cycle_limit = cycle + 9000;
    power_up(8);
    mac.mode = MAC_DRAIN;
    for (int i = 0; i < 4; i++)
      f = send(5, (1 + i) * CELL_BYTES);
    wait_idle();

    // measure the chain build
    pulse_core_reset(4);
    wait_ready(CHAIN_BUILD_MAX + 20);
    build = model.out_reset_fall_cycle - model.rst_rise_cycle;
    $display("cycle %0d: out_reset falls %0d cycles after rst_n rises", cycle, build);

    for (int nack = 0; nack < 2; nack++) begin
      kind = (nack == 1) ? KIND_NACK : KIND_ACK;
      for (int early = 3; early >= 0; early--) begin
        f = send(5, 2 * CELL_BYTES);
        wait_idle();
        wait_cycles(REPLACE_GAP + 4);
        pulse_core_reset(4);
        fall = cycle + 1 + build;
        event_in_cycle(kind, 5, 16'h9000 + 16'(early), fall - early);
        wait_ready(CHAIN_BUILD_MAX + 20);
        if (model.out_reset_fall_cycle != fall)
          model.fail($sformatf("testbench: out_reset fell in cycle %0d, expected %0d", model.out_reset_fall_cycle, fall));
        wait_cycles(REPLACE_GAP + 4);
        $display("cycle %0d: %s %0d cycles before out_reset fell", cycle, (nack == 1) ? "NACK" : "ACK", early);
        reg_check(REG_ACK_DROPPED);
      end
    end
    f = send(5, 3 * CELL_BYTES);
    wait_idle();
    sweep_and_check();
  endtask

  // ACK of s, s + 1 or s + 2 1 to 12 cycles after a NACK of s, into an idle egress
  // Six frames of class 4, of 1 and 2 cells, have all left. The replay reads one cell a cycle
  // from 4 cycles after the NACK, so at some delays the ACK's loop cycle is the one in which a
  // replayed frame ends on the read side and the next frame's first read is made. The ACK's
  // rewind must not restart a frame that the replay has already passed. After the NACK every
  // frame up to the ACKed one starts at most once, and every frame after it exactly once.
  task automatic run_ack_behind_nack();
    int          cells[3][6] = '{'{1, 1, 2, 1, 2, 1}, '{1, 1, 1, 1, 1, 1}, '{2, 2, 2, 2, 2, 2}};
    rb_frame     f;
    logic [15:0] base;
    int          nack_at;
    int          count;
    int          failed;
    int          errors_before;
    string       sizes;
    string       starts;
    cycle_limit = cycle + 16000;
    power_up(8);
    mac.mode = MAC_DRAIN;
    failed = 0;
    for (int set = 0; set < 3; set++) begin
      sizes = $sformatf("%0d", cells[set][0]);
      for (int i = 1; i < 6; i++)
        sizes = {sizes, $sformatf(",%0d", cells[set][i])};
      for (int range = 0; range <= 2; range++) begin
        for (int delay = 1; delay <= 12; delay++) begin
          errors_before = model.errors;
          base = model.next_seq[4];
          for (int i = 0; i < 6; i++)
            f = send(4, cells[set][i] * CELL_BYTES - 4 * i - delay);
          wait_idle();
          wait_cycles(REPLACE_GAP + 4);

          // NACK the oldest frame, then ACK up to base + range
          nack_at = cycle + 2;
          send_event(KIND_NACK, 4, base);
          event_in_cycle(KIND_ACK, 4, base + 16'(range), nack_at + delay);
          wait_cycles(ACK_LOOP_CYCLES + 2);
          wait_idle();

          // count the starts of each frame after the NACK
          starts = "";
          for (int i = 0; i < 6; i++) begin
            count = starts_from(4, base + 16'(i), nack_at);
            starts = {starts, $sformatf(" %0d", count)};
            if (i <= range && count > 1)
              model.fail($sformatf("class 4 seq %0d, up to the ACK of seq %0d, is sent %0d times after the NACK of seq %0d in cycle %0d",
                                   base + 16'(i), base + 16'(range), count, base, nack_at));
            if (i > range && count != 1)
              model.fail($sformatf("class 4 seq %0d, after the ACK of seq %0d, is sent %0d times after the NACK of seq %0d in cycle %0d",
                                   base + 16'(i), base + 16'(range), count, base, nack_at));
          end
          if (model.errors > errors_before) begin
            failed++;
            starts = {starts, ", failed"};
          end
          $display("cycle %0d: frames of %s cells, NACK of seq %0d in cycle %0d, ACK of seq %0d %0d cycles later, starts%s",
                   cycle, sizes, base, nack_at, base + 16'(range), delay, starts);
          acknowledge_class(4);
        end
      end
    end
    $display("%0d of %0d trials failed", failed, 3 * 3 * 12);
    reg_check(REG_ACK_DROPPED);
    reg_check(REG_FREE_CELLS);
    sweep_and_check();
  endtask

  // ACK of a replay read ahead behind a bypassed frame that then runs out of credits
  // Class 6's frames s of one cell and s + 1 of two have left, s the class's oldest. Class 0's
  // frame of 48 cells leaves straight through, and a NACK of s arrives 5 cycles after its first
  // cell is taken, so that the replay is read ahead behind it. An ACK of s follows 1 to 6 cycles
  // after the NACK, and the MAC side returns no credit for 5 to 40 cycles from 8 to 24 cycles
  // after the NACK. Once the bypassed frame lacks a credit the read-ahead is dropped, and s,
  // freed by the ACK, must not be read again. A start of s 13 or more cycles after the ACK was
  // chosen after the ACK took effect, unless it follows the bypassed frame at once, which shows
  // that it was read ahead. s + 1 must start exactly once after the NACK, and the bypassed
  // frame and the class 0 frame behind it must leave whole.
  task automatic run_discard_freed();
    int      pause_offsets[5] = '{8, 12, 16, 20, 24};
    int      pause_lengths[4] = '{5, 12, 24, 40};
    int      classes[2] = '{0, 6};
    rb_frame lost;
    rb_frame next;
    rb_frame busy;
    rb_frame behind;
    int      nack_at;
    int      ack_at;
    int      pause_at;
    int      pause_end;
    int      again_at;
    int      count;
    int      next_at;
    int      gap;
    bit      read_ahead;
    string   held;
    string   sent;
    int      trials;
    int      dropped;
    int      followed;
    cycle_limit = cycle + 36000;
    power_up(8);
    mac.mode = MAC_DRAIN;
    trials = 0;
    dropped = 0;
    followed = 0;
    for (int delay = 1; delay <= 6; delay++) begin
      foreach (pause_offsets[o]) begin
        foreach (pause_lengths[l]) begin
          lost = send(6, CELL_BYTES - 3 * delay - o);
          next = send(6, 2 * CELL_BYTES - delay - l);
          wait_idle();
          wait_cycles(REPLACE_GAP + 4);

          // NACK and ACK s while class 0's frame leaves straight through
          busy = send(0, 48 * CELL_BYTES - 5 * l - o);
          behind = send(0, 3 * CELL_BYTES - delay);
          while (busy.cells_taken == 0)
            @(tick);
          nack_at = cycle + 5;
          event_in_cycle(KIND_NACK, 6, lost.seq, nack_at);
          ack_at = nack_at + delay;
          event_in_cycle(KIND_ACK, 6, lost.seq, ack_at);

          // hold the credits over the bypassed frame
          pause_at = nack_at + pause_offsets[o];
          pause_end = pause_at + pause_lengths[l] - 1;
          while (cycle < pause_at - 2)
            @(tick);
          mac.mode = MAC_HOLD;
          wait_cycles(pause_lengths[l]);
          mac.mode = MAC_DRAIN;
          wait_idle();

          // check the starts of s and s + 1 and the frames of class 0
          count = starts_from(6, lost.seq, nack_at);
          again_at = start_cycle_of(6, lost.seq, 1, nack_at);
          next_at = start_cycle_of(6, next.seq, 1, nack_at);
          gap = busy.last_eop_cycle - busy.first_sop_cycle + 1 - busy.cells;
          read_ahead = (gap == 0 && again_at == busy.last_eop_cycle + 1);
          trials++;
          if (gap > 0)
            dropped++;
          if (read_ahead)
            followed++;
          held = (gap > 0) ? $sformatf("held for %0d cycles", gap) : "sent without a gap";
          sent = (count == 0) ? "not sent again" : $sformatf("sent %0d times, first in cycle %0d", count, again_at);
          $display("cycle %0d: ACK %0d cycles after the NACK in cycle %0d, no credit in cycles %0d to %0d, class 0 seq %0d %s, class 6 seq %0d %s, seq %0d from cycle %0d",
                   cycle, delay, nack_at, pause_at, pause_end, busy.seq, held, lost.seq, sent, next.seq, next_at);
          if (count > 1)
            model.fail($sformatf("class 6 seq %0d is sent %0d times after the NACK in cycle %0d and the ACK %0d cycles later",
                                 lost.seq, count, nack_at, delay));
          if (again_at >= ack_at + ACK_LOOP_CYCLES + 1 + READ_TO_OUT && !read_ahead)
            model.fail($sformatf("class 6 seq %0d, freed by the ACK in cycle %0d, is sent again from cycle %0d, %0d cycles after the ACK",
                                 lost.seq, ack_at, again_at, again_at - ack_at));
          count = starts_from(6, next.seq, nack_at);
          if (count != 1)
            model.fail($sformatf("class 6 seq %0d is sent %0d times after the NACK in cycle %0d and the ACK %0d cycles later",
                                 next.seq, count, nack_at, delay));
          else if (next.last_eop_cycle <= next_at)
            model.fail($sformatf("class 6 seq %0d, replayed from cycle %0d, does not end", next.seq, next_at));
          if (busy.cells_left != busy.cells || busy.last_eop_cycle < 0 || behind.cells_left != behind.cells
              || behind.last_eop_cycle < 0)
            model.fail($sformatf("%s and %s are not sent whole after the NACK in cycle %0d and the ACK %0d cycles later",
                                 busy.name(), behind.name(), nack_at, delay));

          // acknowledge both classes
          wait_cycles(REPLACE_GAP + 4);
          foreach (classes[i])
            if (model.arrived_ack[classes[i]] != model.next_seq[classes[i]])
              send_event(KIND_ACK, classes[i], model.next_seq[classes[i]] - 1);
          wait_cycles(REPLACE_GAP + 4);
        end
      end
    end
    $display("%0d trials, class 0's frame held for credits in %0d, class 6's replay read ahead and sent right behind it in %0d",
             trials, dropped, followed);
    if (dropped == 0)
      model.fail("testbench: the bypassed frame never ran out of credits, so no read-ahead was dropped");
    if (followed == 0)
      model.fail("testbench: the replay was never read ahead behind the bypassed frame");
    reg_check(REG_ACK_DROPPED);
    reg_check(REG_FREE_CELLS);
    sweep_and_check();
  endtask

  // Express frame right behind a bypassed frame whose read-ahead is dropped
  // Class 0's frame of 20 cells enters and leaves straight through while a NACK of class 6's
  // one-cell frame has its replay read ahead behind it. The MAC returns no credit for 11 or 20
  // cycles from a cycle among those in which the frame's last 14 cells are taken, so the
  // frame's cell finds no credit, the read-ahead is dropped and the frame goes on from its
  // bank. Class 1's express frame of 1 or 2 cells is taken right behind it. Class 0's frame
  // may be cut for it only with out_frag_end on the cell before the cut, which the model
  // checks on every cell.
  task automatic run_cut_after_discard();
    int      pause_lengths[2] = '{11, 20};
    int      nack_offsets[2] = '{4, 10};
    int      classes[3] = '{0, 1, 6};
    rb_frame lost;
    rb_frame busy;
    rb_frame quick;
    int      base;
    int      nack_at;
    int      pause_at;
    int      count;
    int      gap;
    int      cuts_before;
    bit      cut;
    string   held_note;
    int      trials;
    int      held;
    int      cut_trials;
    cycle_limit = cycle + 40000;
    power_up(8);
    reg_write(REG_EXPRESS, 32'h02);
    reg_write(REG_FRAG_SIZE, 32'h0);
    mac.mode = MAC_DRAIN;
    trials = 0;
    held = 0;
    cut_trials = 0;
    for (int express_cells = 1; express_cells <= 2; express_cells++) begin
      for (int pause_offset = 6; pause_offset <= 19; pause_offset++) begin
        foreach (nack_offsets[n]) begin
          foreach (pause_lengths[l]) begin
            lost = send(6, CELL_BYTES - pause_offset);
            wait_idle();
            wait_cycles(REPLACE_GAP + 4);

            // class 0's frame and class 1's express frame behind it, back to back
            cuts_before = model.cut_log.size();
            busy = send(0, 20 * CELL_BYTES);
            quick = send(1, express_cells * CELL_BYTES - 2 * n - l);
            while (busy.cells_taken == 0)
              @(tick);
            base = cycle - 1;

            // NACK of class 6's frame while class 0's frame leaves, then the pause of the credits
            nack_at = base + nack_offsets[n];
            event_in_cycle(KIND_NACK, 6, lost.seq, nack_at);
            pause_at = base + pause_offset;
            while (cycle < pause_at - 2)
              @(tick);
            mac.mode = MAC_HOLD;
            wait_cycles(pause_lengths[l]);
            mac.mode = MAC_DRAIN;
            wait_idle();

            // check that every frame was sent whole and the replay once
            trials++;
            gap = busy.last_eop_cycle - busy.first_sop_cycle + 1 - busy.cells;
            if (gap > 0)
              held++;
            cut = 0;
            for (int i = cuts_before; i < model.cut_log.size(); i++)
              if (model.cut_log[i].cls == 0 && model.cut_log[i].seq == busy.seq)
                cut = 1;
            if (cut)
              cut_trials++;
            count = starts_from(6, lost.seq, nack_at);
            held_note = (gap > 0) ? $sformatf("held for %0d cycles", gap) : "sent without a gap";
            if (cut)
              held_note = {held_note, " and cut"};
            $display("cycle %0d: express frame of %0d cells, NACK in cycle %0d, no credit in cycles %0d to %0d, class 0 seq %0d %s, class 6 seq %0d sent %0d times",
                     cycle, express_cells, nack_at, pause_at, pause_at + pause_lengths[l] - 1, busy.seq, held_note,
                     lost.seq, count);
            if (count != 1)
              model.fail($sformatf("class 6 seq %0d is sent %0d times after its NACK in cycle %0d", lost.seq, count, nack_at));
            if (busy.cells_left != busy.cells || busy.last_eop_cycle < 0 || quick.cells_left != quick.cells
                || quick.last_eop_cycle < 0)
              model.fail($sformatf("%s and %s are not sent whole after the NACK in cycle %0d", busy.name(), quick.name(),
                                   nack_at));

            // acknowledge the three classes
            wait_cycles(REPLACE_GAP + 4);
            foreach (classes[i])
              if (model.arrived_ack[classes[i]] != model.next_seq[classes[i]])
                send_event(KIND_ACK, classes[i], model.next_seq[classes[i]] - 1);
            wait_cycles(REPLACE_GAP + 4);
          end
        end
      end
    end
    $display("%0d trials, class 0's frame held for credits in %0d and cut in %0d", trials, held, cut_trials);
    if (held == 0)
      model.fail("testbench: the bypassed frame never ran out of credits, so no read-ahead was dropped");
    reg_write(REG_EXPRESS, 32'h00);
    reg_check(REG_ACK_DROPPED);
    reg_check(REG_FREE_CELLS);
    sweep_and_check();
  endtask

  // ---------------------------------------------------------------
  // Directed cases folded into the acks and full runs
  // ---------------------------------------------------------------

  // Each case also runs alone under its own name, with the seed that is given here and in
  // tests/tb/case_runs.txt.
  function int case_seed(string name);
    case (name)
      "rewind_ack":      return 25;
      "ack_after_nack":  return 26;
      "ack_nack_gap":    return 27;
      "express_credits": return 28;
      "stray_nack":      return 29;
      "reset_ack":       return 30;
      "full_store_bank": return 31;
      "walker_deadlock": return 32;
      "ack_behind_nack": return 33;
      "discard_freed":   return 34;
      "cut_after_discard": return 35;
      default:           return 0;
    endcase
  endfunction

  // Make the agents and the model of a run, all drawing from one stream.
  function void new_agents(int run_seed);
    rng = new(longint'(run_seed));
    model = new;
    model.trace = $test$plusargs("trace");
    source = new(model, rng);
    mac = new(rng);
    partner = new(rng);
    axi = new(model, rng);
    stored_peak = 0;
  endfunction

  task automatic run_case(string name);
    case (name)
      "rewind_ack":      run_rewind_ack();
      "ack_after_nack":  run_ack_after_nack();
      "ack_nack_gap":    run_ack_nack_gap();
      "express_credits": run_express_credits();
      "stray_nack":      run_stray_nack();
      "reset_ack":       run_reset_ack();
      "full_store_bank": run_full_store_bank();
      "walker_deadlock": run_walker_deadlock();
      "ack_behind_nack": run_ack_behind_nack();
      "discard_freed":   run_discard_freed();
      "cut_after_discard": run_cut_after_discard();
      default:           model.fail($sformatf("testbench: no case %s", name));
    endcase
  endtask

  // Run a case as if it were a run of its own.
  // Both resets are asserted for 4 cycles before the case's own agents and model are made, so
  // that the case's power-up finds the block in reset, as at the start of a run, and draws the
  // same numbers as its run alone. Cycle numbers in its lines are those of its run alone plus
  // the cycle that the start line gives.
  task automatic fold_case(string name);
    $display("cycle %0d: both resets before the folded case %s", cycle, name);
    cycle_limit = cycle + 20;
    rst_n_drive = 0;
    aresetn_drive = 0;
    wait_cycles(4);
    earlier_errors += model.errors;
    $display("cycle %0d: start of case %s, seed %0d", cycle, name, case_seed(name));
    new_agents(case_seed(name));
    run_case(name);
    $display("cycle %0d: end of case %s, %0d errors", cycle, name, model.errors);
    if (model.errors > 0)
      failed_cases = {failed_cases, " ", name};
  endtask

  // ---------------------------------------------------------------
  // Start, watchdog and choice of run
  // ---------------------------------------------------------------

  initial begin : watchdog
    wait (model != null);
    forever begin
      @(tick);
      if (cycle > cycle_limit && !finished) begin
        model.fail($sformatf("watchdog: run %s passed %0d cycles", test_name, cycle_limit));
        finish_run();
      end
    end
  end

  initial begin : main
    rst_n = 1;
    s_axi_aresetn = 1;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    in_valid = 0;
    in_data = '0;
    in_sop = 0;
    in_eop = 0;
    in_bytes = '0;
    in_class = '0;
    out_credit = 0;
    ack_valid = 0;
    ack_data = '0;
    s_axi_awvalid = 0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 0;
    s_axi_arvalid = 0;
    s_axi_araddr = '0;
    s_axi_rready = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    $display("run %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);

    // assert both resets with an edge, which a two-state start would not give
    #(period_ns * 0.1);
    rst_n = 0;
    s_axi_aresetn = 0;
    new_agents(seed);
    if (case_seed(test_name) > 0 && case_seed(test_name) != seed)
      $display("note: the %s case folded into its sign-off run uses seed %0d", test_name, case_seed(test_name));
    case (test_name)
      "workload":  run_workload();
      "resets":    run_resets();
      "ecc":       run_ecc();
      "one_class": run_one_class();
      "acks":      run_acks();
      "credits":   run_credits();
      "full":      run_full();
      "preempt":   run_preempt();
      "rotate":    run_rotate();
      "latency":   run_latency();
      "random":    run_random();
      "rate_readahead": run_rate_readahead();
      "rate_fill": run_rate_fill();
      "rate_rewind": run_rate_rewind("rate_rewind");
      "rewind_kept": run_rate_rewind("rewind_kept");
      "rate_rewind_moved": run_rate_rewind("rate_rewind_moved");
      "rate_nack_busy": run_rate_nack_busy();
      "rate_one_class": run_rate_one_class();
      "rate_two_frames": run_rate_behind_bypass("rate_two_frames", 0, 0);
      "rate_pause": run_rate_behind_bypass("rate_pause", 1, 0);
      "rate_two_classes": run_rate_behind_bypass("rate_two_classes", 0, 1);
      "express_lag": run_express_lag();
      "rewind_lag": run_rewind_lag();
      "rewind_ack", "ack_after_nack", "ack_nack_gap", "express_credits", "stray_nack", "reset_ack",
      "full_store_bank", "walker_deadlock", "ack_behind_nack", "discard_freed", "cut_after_discard": begin
        run_case(test_name);
        finish_run();
      end
      default: begin
        $display("unknown run %s", test_name);
        model.errors++;
        finish_run();
      end
    endcase
  end

endmodule
