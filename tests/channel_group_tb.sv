`timescale 1ns/1ps
module channel_group_tb;
  import nabarlek_pkg::*;

  localparam int SETTLE = 400;
  localparam int WINDOW = 2000;
  localparam int DRAIN = 300;
  localparam logic [15:0] BASE_LOW = 16'h0100;
  localparam logic [15:0] BASE_HIGH = 16'h0800;

  // PORTS
  logic                           clk = 1'b0;
  logic                           rst_n = 1'b0;
  logic [LANES-1:0]               lane_valid;
  logic [LANES-1:0]               lane_hit;
  logic [LANES*WORD_BITS-1:0]     lane_data;
  logic [LANES-1:0]               lane_credit;
  logic [LANES-1:0]               lane_pause;
  logic                           rec_valid;
  logic [RECORD_BITS-1:0]         rec_data;
  logic                           rec_credit;
  logic [CHANNELS*INSTR_BITS-1:0] cfg_chan_base;
  logic [4:0]                     cfg_snap_share = '0;
  logic [SHARDS-1:0]              cfg_shard_mask = '1;
  logic                           part_idle;
  logic                           err_corrected;
  logic                           err_dropped;
  logic [7:0]                     scan_out;

  assign cfg_chan_base = {BASE_HIGH, BASE_LOW};

  channel_group dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .lane_valid     (lane_valid),
    .lane_hit       (lane_hit),
    .lane_data      (lane_data),
    .lane_credit    (lane_credit),
    .lane_pause     (lane_pause),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .rec_credit     (rec_credit),
    .cfg_chan_base  (cfg_chan_base),
    .cfg_snap_share (cfg_snap_share),
    .cfg_shard_mask (cfg_shard_mask),
    .part_idle      (part_idle),
    .err_corrected  (err_corrected),
    .err_dropped    (err_dropped),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // CLOCK
  real period_ns = 1.2047;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // WATCHDOG
  initial begin
    #(period_ns * 200000.0);
    $display("watchdog expired");
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

  // CHECK REPORTING
  int errors = 0;
  int cycle = 0;

  function automatic void fail(string what);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, what);
  endfunction

  // LANE MODEL
  // Each lane follows the top's lane ingress: pause and credits come back
  // through the return spine's status flops (one in the western pair, two in
  // the eastern), and a sent word crosses one or two forward spine stages.
  bit                                  east = 1'b0;
  logic [LANES-1:0]                    active = '0;
  logic [LANES-1:0]                    beat = '0;     // heartbeats only
  logic [LANES-1:0]                    pause_near, pause_far;
  logic [LANES-1:0]                    return_near, return_far;
  logic [LANES-1:0]                    pause_seen, return_seen;
  logic [LANES-1:0]                    credit_ok;
  int                                  credits [LANES];
  logic [LANES-1:0]                    send;
  logic [LANES-1:0][WORD_BITS-1:0]     head;
  int unsigned                         sent [LANES];
  logic [LANES-1:0]                    west_valid, east_valid;
  logic [LANES-1:0]                    west_hit, east_hit;
  logic [LANES-1:0][WORD_BITS-1:0]     west_data, east_data;
  int unsigned                         received [LANES];

  function automatic logic [WORD_BITS-1:0] lane_word(int lane, int unsigned index);
    logic [TS_BITS-1:0]    ts;
    logic [INSTR_BITS-1:0] instr;
    logic [55:0]           body;
    ts = TS_BITS'(48'h1000 + 48'(index) * 3 + 48'(lane));
    case (index % 3)
      0: instr = BASE_LOW - 16'h0040;
      1: instr = BASE_LOW + 16'(index % 256);
      default: instr = BASE_HIGH + 16'(index % 256);
    endcase
    body = {8'(lane), 16'(index), 32'(index * 32'h9E37_79B9)};
    return secded_encode({ts, instr, body});
  endfunction

  assign pause_seen = east ? pause_far : pause_near;
  assign return_seen = east ? return_far : return_near;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      head[l] = lane_word(l, sent[l]);
      send[l] = active[l] && credit_ok[l] && !pause_seen[l];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pause_near <= '0;
      pause_far <= '0;
      return_near <= '0;
      return_far <= '0;
      credit_ok <= '1;
      west_valid <= '0;
      west_hit <= '0;
      east_valid <= '0;
      east_hit <= '0;
      for (int l = 0; l < LANES; l++) begin
        credits[l] <= QUEUE_CREDITS;
        sent[l] <= 0;
      end
    end else begin
      pause_near <= lane_pause;
      pause_far <= pause_near;
      return_near <= lane_credit;
      return_far <= return_near;

      for (int l = 0; l < LANES; l++) begin
        int next;
        next = credits[l] + int'(return_seen[l]) - int'(send[l]);
        credits[l] <= next;
        credit_ok[l] <= next != 0;
        if (send[l]) sent[l] <= sent[l] + 1;
      end

      // Engine lanes offer their head as a watermark while held back
      for (int l = 0; l < LANES; l++) begin
        west_valid[l] <= (l == SNAP_LANE) ? send[l] : active[l] || beat[l];
        west_hit[l] <= send[l];
      end
      east_valid <= west_valid;
      east_hit <= west_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      west_data[l] <= beat[l] ? secded_encode({48'h7000_0000, HEARTBEAT, 56'h0}) : head[l];
    end
    east_data <= west_data;
  end

  assign lane_valid = east ? east_valid : west_valid;
  assign lane_hit = east ? east_hit : west_hit;
  assign lane_data = east ? east_data : west_data;

  // RETURN BUFFER
  // Records wait here while the output is stalled, and each leaving record
  // returns its credit, one per cycle.
  bit stalls = 1'b0;
  bit stalled;
  int waiting;
  int phase;
  bit give;

  // Output stalled 100 cycles in every 300
  assign stalled = stalls && phase < 100;
  assign give = !stalled && waiting > 0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 0;
      phase <= 0;
      rec_credit <= 1'b0;
    end else begin
      waiting <= waiting + int'(rec_valid) - int'(give);
      phase <= (phase == 299) ? 0 : phase + 1;
      rec_credit <= give;
    end
  end

  // RECORD CHECK
  logic [SEQ_BITS-1:0] sequence_next [CHANNELS];
  int                  records;
  bit                  kinds [$];
  bit                  collect = 1'b0;
  int                  returned, returned_late, returned_later;
  logic [TS_BITS+1:0]  last_delta;
  bit                  record_due;

  task automatic check_record(logic [RECORD_BITS-1:0] data);
    logic [WORD_BITS-1:0] word;
    int                   lane;
    int                   channel;
    lane = data[9] ? SNAP_LANE : int'(data[8:7]);
    records++;
    if (collect) kinds.push_back(data[9]);

    if (data[9] && data[8:7] != 2'd0) fail("snapshot record with a shard number");
    if (data[6:5] != 2'd0 || data[1] || data[0]) fail($sformatf("record flags %b", data[6:0]));

    if (received[lane] >= sent[lane]) begin
      fail($sformatf("record from lane %0d that was never sent", lane));
      return;
    end
    word = lane_word(lane, received[lane]);
    received[lane]++;
    if (data[191:72] != word[WORD_BITS-1:CHECK_BITS]) begin
      fail($sformatf("lane %0d record ts %0h instr %h, expected ts %0h instr %h", lane,
                     data[191:144], data[143:128], word_ts(word), word_instr(word)));
    end

    // Deltas leave in (timestamp, shard) order
    if (!data[9]) begin
      if (records > 1 && {data[191:144], data[8:7]} <= last_delta) begin
        fail($sformatf("delta ts %0h shard %0d after ts %0h shard %0d", data[191:144], data[8:7],
                       last_delta[TS_BITS+1:2], last_delta[1:0]));
      end
      last_delta = {data[191:144], data[8:7]};
    end

    channel = (word_instr(word) >= BASE_HIGH) ? 1 : 0;
    if (int'(data[4:2]) != channel) fail($sformatf("channel %0d, expected %0d", data[4:2], channel));
    if (data[71:10] != sequence_next[channel]) begin
      fail($sformatf("channel %0d sequence %0h, expected %0h", channel, data[71:10], sequence_next[channel]));
    end
    sequence_next[channel] = data[71:10] + 1'b1;
  endtask

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      records = 0;
      returned = 0;
      last_delta = '0;
      returned_late = 0;
      returned_later = 0;
      record_due = 1'b0;
      foreach (sequence_next[c]) sequence_next[c] = '0;
      foreach (received[l]) received[l] = 0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (credits[l] > QUEUE_CREDITS) fail($sformatf("lane %0d got more credits back than it spent", l));
      end
      if (err_corrected || err_dropped) fail("error pulse with clean words");
      if (rec_valid) check_record(rec_data);

      // A saturated partition sends exactly while it holds a return credit
      if (collect && rec_valid != record_due) begin
        fail($sformatf("record %0s with %0d credits held", rec_valid ? "sent" : "missing",
                       RETURN_ENTRIES - records + int'(rec_valid) + returned_later));
      end
      returned_later = returned_late;
      returned_late = returned;
      returned += int'(rec_credit);
      record_due = RETURN_ENTRIES - records + returned_later != 0;
    end
  end

  // CASE SEQUENCE
  task automatic run_case(int shard, bit snapshots, int share);
    int gaps;
    string name;
    name = $sformatf("shard %0d snapshots %0d share %0d %s", shard, snapshots, share, east ? "east" : "west");
    if (stalls) name = {name, " stalls"};

    // Stimulus changes on the falling edge, clear of the bench's own flops
    @(negedge clk);
    cfg_snap_share = 5'(share);
    cfg_shard_mask = '1;
    if (shard >= 0) cfg_shard_mask[shard] = 1'b0;
    active = '0;
    beat = '0;
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    kinds.delete();
    rst_n = 1'b1;
    repeat (10) @(negedge clk);

    // Saturate
    if (shard >= 0) active[shard] = 1'b1;
    if (snapshots) active[SNAP_LANE] = 1'b1;
    repeat (SETTLE) @(negedge clk);

    gaps = 0;
    collect = 1'b1;
    repeat (WINDOW) begin
      @(negedge clk);
      if (!rec_valid) gaps++;
      if (part_idle) fail($sformatf("%s: idle while saturated", name));
    end
    collect = 1'b0;
    if (!stalls && gaps != 0) fail($sformatf("%s: %0d of %0d cycles without a record", name, gaps, WINDOW));

    // Frame pattern
    if (snapshots && shard >= 0) begin
      int offset;
      offset = -1;
      for (int o = 0; o < 16 && offset < 0; o++) begin
        bit match;
        match = 1'b1;
        foreach (kinds[n]) begin
          if (kinds[n] != (((n + o) % 16) < share)) match = 1'b0;
        end
        if (match) offset = o;
      end
      if (offset < 0) fail($sformatf("%s: record kinds do not follow the frame pattern", name));
    end

    // Drain
    active = '0;
    repeat (DRAIN) @(negedge clk);
    for (int l = 0; l < LANES; l++) begin
      if (received[l] != sent[l]) fail($sformatf("%s: %0d words of lane %0d never left", name, sent[l] - received[l], l));
    end
    if (!part_idle) fail($sformatf("%s: partition not idle after the drain", name));
    $display("%s: %0d records, %0d without a record in the window", name, records, gaps);
  endtask

  // Shard silent stays unmasked and unseen, so it holds every release of the
  // hot shard until its own words start.
  task automatic run_order(int silent, int hot);
    string name;
    name = $sformatf("shard %0d silent then merged with shard %0d %s", silent, hot, east ? "east" : "west");

    @(negedge clk);
    cfg_snap_share = '0;
    cfg_shard_mask = '1;
    cfg_shard_mask[silent] = 1'b0;
    cfg_shard_mask[hot] = 1'b0;
    active = '0;
    beat = '0;
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);

    active[hot] = 1'b1;
    repeat (200) begin
      @(negedge clk);
      if (rec_valid) fail($sformatf("%s: record while shard %0d is unseen", name, silent));
    end

    active[silent] = 1'b1;
    repeat (1000) @(negedge clk);
    if (received[hot] < 400 || received[silent] < 400) fail($sformatf("%s: merge stalled", name));

    // Heartbeats far ahead release the last words
    active = '0;
    beat[hot] = 1'b1;
    beat[silent] = 1'b1;
    repeat (DRAIN) @(negedge clk);
    for (int l = 0; l < LANES; l++) begin
      if (received[l] != sent[l]) fail($sformatf("%s: %0d words of lane %0d never left", name, sent[l] - received[l], l));
    end
    if (!part_idle) fail($sformatf("%s: partition not idle after the drain", name));
    beat = '0;
    $display("%s: %0d records", name, records);
  endtask

  // RUNS
  string test;

  initial begin
    string pair;
    if (!$value$plusargs("test=%s", test)) test = "hot";
    if (!$value$plusargs("pair=%s", pair)) pair = "west";
    east = pair == "east";

    case (test)
      "hot": begin
        for (int s = 0; s < SHARDS; s++) run_case(s, 1'b0, 0);
        run_case(-1, 1'b1, 16);
      end
      "shares": begin
        int shares [7] = '{0, 1, 4, 8, 12, 15, 16};
        foreach (shares[i]) run_case(i % SHARDS, 1'b1, shares[i]);
      end
      "stalls": begin
        stalls = 1'b1;
        for (int s = 0; s < SHARDS; s++) run_case(s, 1'b1, 4 * s);
        run_case(-1, 1'b1, 16);
      end
      "order": begin
        for (int s = 0; s < SHARDS; s++) run_order(s, (s + 1) % SHARDS);
      end
      default: fail($sformatf("unknown test %s", test));
    endcase

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
