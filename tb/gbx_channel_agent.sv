`timescale 1ns / 1ps

module gbx_channel_agent
  import gbx_ref_pkg::*;
#(
  parameter int PC = 0
) (
  input  logic         clk_phy,
  input  longint       cycle,               // number of the last clk_phy edge
  input  logic         dfi_edge,            // dfi_clk rose at that edge
  input  logic         rst_phy_n,
  input  logic         dfi_rst_n,
  input  logic         dfi_init_complete,

  input  logic [127:0] phy_wr_dq,
  input  logic [15:0]  phy_wr_ecc,
  input  logic [7:0]   phy_wr_par,
  input  logic         phy_wr_valid,
  output logic [127:0] phy_rd_dq,
  output logic [15:0]  phy_rd_ecc,
  output logic [7:0]   phy_rd_par,
  output logic [7:0]   phy_rd_sev,
  output logic         phy_rd_valid,
  output logic         phy_derr,

  output logic [511:0] dfi_wrdata,
  output logic [3:0]   dfi_wrdata_en,
  output logic [1:0]   dfi_wrdata_replay,
  output logic [3:0]   dfi_rddata_en,
  input  logic [511:0] dfi_rddata,
  input  logic [3:0]   dfi_rddata_valid,
  input  logic [1:0]   dfi_rddata_poison,
  input  logic [1:0]   dfi_rpl_valid,
  input  logic [15:0]  dfi_rpl_index,
  output logic         dfi_rpl_ready
);

  // TYPES
  typedef struct {
    logic [1:0]   write;
    logic [1:0]   marked;
    logic [1:0]   read;
    logic [511:0] data;
    logic         forced;   // driven while an ENABLE change is open
  } command_t;

  typedef struct {
    longint   edge_number;
    command_t command;
  } deferred_t;

  typedef struct {
    int     seq;
    longint derr_edge;
    int     min_seq;        // reissue no earlier than this burst number
  } pending_t;

  typedef struct {
    int         offset;     // beat 0 at expiry + offset
    int         gap;        // idle edges between beat 0 and beat 1
    phy_burst_t flip;
    sev_t       sev;
  } read_plan_t;

  typedef struct {
    logic [127:0] dq;
    logic [15:0]  ecc;
    logic [7:0]   par;
    logic [7:0]   sev;
  } beat_t;

  typedef struct {
    int         seq;
    longint     launch;
    phy_burst_t burst;
    logic       optional;   // may be lost to a transaction reset
    int         source;
    logic       miss;
    logic       poison;
  } expected_t;

  // CONFIGURATION MIRROR
  int   rd_latency = 32;
  int   derr_latency = 8;
  logic enable = 1'b1;
  int   next_rd_latency = -1;      // written, waiting for a cycle with no unexpired read
  int   next_derr_latency = -1;    // written, waiting for 32 cycles with no burst launched
  longint last_launch = -1000;

  // CONFIGURATION CHANGES UNDER TRAFFIC
  // While an ENABLE change is open the controller writes and reads in both
  // slots of every cycle. A cycle is modelled once slot 0's beat 0 shows
  // whether it was taken.
  config_change enable_change = new();
  config_change replay_change = new();
  deferred_t    deferred [$];

  // MODELS
  replay_model replay = new();
  read_model   reads = new(8);

  // CONTROLLER STATE
  command_t commands [$];
  int       writes_left = 0;
  int       reads_left = 0;
  int       write_percent = 100;
  int       read_percent = 100;
  int       ready_percent = 100;
  logic     auto_replay = 1'b0;
  logic     ready_plan [$];      // dfi_rpl_ready for the next dfi_clk edges, before ready_percent
  pending_t pending [$];
  command_t driven;
  logic     ready_driven = 1'b0;
  longint   last_dfi_edge = -1;
  logic     init_before = 1'b0;
  logic     dfi_reset_active = 1'b1;
  logic     phy_reset_active = 1'b1;

  // DERR STIMULUS
  int       derr_hold [int];     // seq of a burst to flag, with its reissue distance
  int       derr_every_left = 0;     // flag the next new bursts
  int       derr_spacing = 0;        // flag every burst whose number is a multiple of this
  int       derr_percent = 0;        // flag new bursts at random
  logic     derr_next_marked = 1'b0;
  logic     derr_at [longint];
  logic     derr_driven = 1'b0;
  int       orphan_left = 0;         // a stream of DERRs on idle edges
  int       orphan_spacing = 2;

  // PHY READ STIMULUS
  read_plan_t plans [$];
  int         error_percent = 0;
  beat_t      beats [longint];
  beat_t      beat_driven;
  logic       beat_driven_valid = 1'b0;
  logic       have_beat0 = 1'b0;
  beat_t      beat0;

  // WRITE SCOREBOARD
  expected_t expected [$];
  int        launch_seq [longint];
  logic      in_burst = 1'b0;
  expected_t current;
  expected_t history [$];        // recent bursts, for the tests

  // READ AND SIDEBAND SCOREBOARD
  int        latency_by_phase [4] = '{-1, -1, -1, -1};
  int        longest_read_latency = 0;
  int        lane_ids [2] = '{0, 0};
  logic [1:0] lanes_shown = '0;
  int        accepted_count = 0;

  // STATISTICS
  longint window_start = -1;
  longint window_end = -1;
  int     window_writes = 0;
  int     window_reads = 0;
  int     write_bursts = 0;
  int     read_bursts = 0;
  int     errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.1f ns pc%0d edge %0d: %s", $realtime, PC, cycle, message);
  endfunction

  function automatic logic [511:0] random_word();
    logic [511:0] word;
    for (int i = 0; i < 16; i++)
      word[32*i +: 32] = $urandom;
    return word;
  endfunction

  function automatic burst_t random_burst();
    burst_t data;
    for (int i = 0; i < 8; i++)
      data[32*i +: 32] = $urandom;
    return data;
  endfunction

  // TEST INTERFACE
  function automatic void push_command(logic [1:0] write, logic [1:0] marked, logic [1:0] read);
    command_t command;
    command.write = write | marked;
    command.marked = marked;
    command.read = read;
    command.data = random_word();
    commands.push_back(command);
  endfunction

  function automatic void push_ready(logic ready, int count = 1);
    repeat (count)
      ready_plan.push_back(ready);
  endfunction

  function automatic void push_plan(int offset, phy_burst_t flip, sev_t sev, int gap = 0);
    read_plan_t plan;
    plan.offset = offset;
    plan.gap = gap;
    plan.flip = flip;
    plan.sev = sev;
    plans.push_back(plan);
  endfunction

  function automatic void set_depth(int depth);
    reads.depth = depth;
  endfunction

  function automatic void schedule_derr(longint edge_number);
    derr_at[edge_number] = 1'b1;
  endfunction

  function automatic void inject_burst(longint edge_number, phy_burst_t burst);
    schedule_beats(edge_number, burst);
  endfunction

  function automatic tally_t totals();
    tally_t sum;
    foreach (sum[i])
      sum[i] = replay.tally[i] + reads.tally[i];
    return sum;
  endfunction

  function automatic void clear_tally();
    foreach (replay.tally[i]) begin
      replay.tally[i] = 0;
      reads.tally[i] = 0;
    end
  endfunction

  function automatic logic idle();
    return commands.size() == 0 && writes_left == 0 && reads_left == 0 && pending.size() == 0
           && expected.size() == 0 && !in_burst && reads.outstanding() == 0
           && beats.size() == 0 && derr_at.size() == 0 && driven.write == 0 && driven.read == 0
           && orphan_left == 0 && next_rd_latency < 0 && next_derr_latency < 0 && deferred.size() == 0;
  endfunction

  function automatic longint next_dfi_edge_from(longint edge_number);
    longint offset = (edge_number - last_dfi_edge) % 4;
    if (offset < 0)
      offset += 4;
    return offset == 0 ? edge_number : edge_number + 4 - offset;
  endfunction

  // PHY READ BEATS
  function automatic void schedule_beats(longint edge_number, phy_burst_t burst, int gap = 0);
    beat_t beat;
    for (int b = 0; b < 2; b++) begin
      longint at = edge_number + b * (1 + gap);
      if (beats.exists(at))
        fail($sformatf("bench stimulus puts two PHY read beats at edge %0d", at));
      beat.dq = burst.data[128*b +: 128];
      beat.ecc = burst.ecc[16*b +: 16];
      beat.par = burst.par[8*b +: 8];
      beat.sev = burst.sev[8*b +: 8];
      beats[at] = beat;
    end
  endfunction

  function automatic read_plan_t random_plan();
    read_plan_t plan;
    int lane = $urandom_range(0, 3);
    plan.offset = 0;
    plan.gap = 0;
    plan.flip = '0;
    plan.sev = '0;
    if ($urandom_range(0, 99) >= error_percent)
      return plan;
    case ($urandom_range(0, 5))
      0: plan.flip = flip_data_bit(plan.flip, lane, $urandom_range(0, 63));
      1: plan.flip = flip_check_bit(plan.flip, lane, $urandom_range(0, 7));
      2: begin
        plan.flip = flip_data_bit(plan.flip, lane, 3);
        plan.flip = flip_data_bit(plan.flip, lane, 40);
      end
      3: plan.flip.par[$urandom_range(0, 15)] = 1'b1;
      default: plan.sev = severity_lines(lane, 2'($urandom_range(1, 3)));
    endcase
    return plan;
  endfunction

  function automatic void answer_read(longint expire);
    read_plan_t plan = plans.size() != 0 ? plans.pop_front() : random_plan();
    phy_burst_t burst = encode_burst(random_burst(), 1'b0);
    burst.data ^= plan.flip.data;
    burst.ecc ^= plan.flip.ecc;
    burst.par ^= plan.flip.par;
    burst.sev = plan.sev;
    schedule_beats(expire + plan.offset, burst, plan.gap);
  endfunction

  // RESETS
  always @(negedge rst_phy_n) begin
    phy_reset_active = 1'b1;
    init_before = 1'b0;
    expected.delete();
    in_burst = 1'b0;
    replay.reset();
    reads.reset();
    clear_tally();
    pending.delete();
    derr_at.delete();
    beats.delete();
    have_beat0 = 1'b0;
    lanes_shown = '0;
    commands.delete();
    deferred.delete();
  end

  function automatic void dfi_reset_begin();
    dfi_reset_active = 1'b1;
    foreach (expected[i])
      expected[i].optional = 1'b1;
    replay.reset();
    reads.reset();
    pending.delete();
    derr_at.delete();
    have_beat0 = 1'b0;
    lanes_shown = '0;
    deferred.delete();
  endfunction

  // WRITE CHECK
  function automatic string origin(expected_t item);
    if (item.miss)
      return "replay miss, poisoned";
    if (item.source >= 0)
      return $sformatf("reissue of burst %0d", item.source);
    return "new";
  endfunction

  function automatic void compare_beat(int beat);
    logic [127:0] dq = current.burst.data[128*beat +: 128];
    logic [15:0]  ecc = current.burst.ecc[16*beat +: 16];
    logic [7:0]   par = current.burst.par[8*beat +: 8];
    if (phy_wr_dq !== dq || phy_wr_ecc !== ecc || phy_wr_par !== par)
      fail($sformatf("burst %0d beat %0d at the PHY: dq %h ecc %h par %h, expected dq %h ecc %h par %h (%s)",
                     current.seq, beat, phy_wr_dq, phy_wr_ecc, phy_wr_par, dq, ecc, par, origin(current)));
  endfunction

  function automatic void check_write_beats(longint t);
    if (!rst_phy_n) begin
      if (phy_wr_valid && t > 8)
        fail("phy_wr_valid high during rst_phy_n");
      return;
    end
    if (in_burst) begin
      in_burst = 1'b0;
      if (!phy_wr_valid)
        fail($sformatf("beat 1 of burst %0d missing", current.seq));
      else
        compare_beat(1);
      return;
    end
    while (expected.size() != 0 && expected[0].launch < t) begin
      if (!expected[0].optional)
        fail($sformatf("burst %0d was not launched at edge %0d", expected[0].seq, expected[0].launch));
      void'(expected.pop_front());
    end
    if (!phy_wr_valid)
      return;
    if (expected.size() == 0 || expected[0].launch != t) begin
      fail("phy_wr_valid with no burst due at this edge");
      return;
    end
    current = expected.pop_front();
    in_burst = 1'b1;
    compare_beat(0);
    write_bursts++;
    if (t >= window_start && t < window_end)
      window_writes++;
  endfunction

  // DERR
  // A marked slot 0 captured at X takes the head at X + 1, before the queue
  // write of this DERR, although the model removes it only after the DERR.
  function automatic void capture_derr(longint t);
    int seq = -1;
    logic leaving;
    if (!derr_driven || phy_reset_active || dfi_reset_active)
      return;
    if (launch_seq.exists(t - derr_latency))
      seq = launch_seq[t - derr_latency];
    leaving = dfi_edge && enable && init_before && driven.marked[0] && replay.head_present(t + 1);
    replay.derr(seq, t, next_dfi_edge_from(t + 3), leaving, replay_change.open && seq >= 0);
    if (replay.undecided)
      fail("bench stimulus fills the replay queue while REPLAY_EN changes");
  endfunction

  // READ ARRIVALS AND EXPIRY
  function automatic void step_reads(longint t);
    logic arrived = 1'b0;
    phy_burst_t burst;
    if (phy_reset_active || dfi_reset_active) begin
      have_beat0 = 1'b0;
      return;
    end
    if (beat_driven_valid) begin
      if (!have_beat0) begin
        beat0 = beat_driven;
        have_beat0 = 1'b1;
      end else begin
        have_beat0 = 1'b0;
        arrived = 1'b1;
        burst.data = {beat_driven.dq, beat0.dq};
        burst.ecc = {beat_driven.ecc, beat0.ecc};
        burst.par = {beat_driven.par, beat0.par};
        burst.sev = {beat_driven.sev, beat0.sev};
      end
    end
    reads.step(t, arrived, burst);
  endfunction

  // DFI CAPTURE
  function automatic void capture_dfi(longint t, command_t command);
    for (int s = 0; s < 2; s++) begin
      if (command.write[s]) begin
        sent_t sent = replay.send(dfi_slot(command.data, s), command.marked[s], t, s);
        expected_t item;
        item.seq = sent.seq;
        item.launch = t + 5 + 2 * s;
        item.burst = encode_burst(sent.data, sent.poison);
        item.optional = 1'b0;
        item.source = sent.source;
        item.miss = sent.miss;
        item.poison = sent.poison;
        expected.push_back(item);
        launch_seq[item.launch] = sent.seq;
        last_launch = item.launch;
        history.push_back(item);
        if (history.size() > 1000)
          void'(history.pop_front());
        if (request_derr(sent, command.marked[s])) begin
          pending_t flagged;
          flagged.seq = sent.seq;
          flagged.derr_edge = item.launch + derr_latency;
          flagged.min_seq = sent.seq + (derr_hold.exists(sent.seq) ? derr_hold[sent.seq] : 0);
          derr_at[flagged.derr_edge] = 1'b1;
          pending.push_back(flagged);
        end
      end
      if (command.read[s]) begin
        longint expire = t + 2 * s + rd_latency;
        void'(reads.request(expire));
        answer_read(expire);
      end
    end
  endfunction

  function automatic logic request_derr(sent_t sent, logic marked);
    if (derr_hold.exists(sent.seq))
      return 1'b1;
    if (marked && derr_next_marked) begin
      derr_next_marked = 1'b0;
      return 1'b1;
    end
    if (marked)
      return 1'b0;
    if (derr_spacing > 0 && sent.seq % derr_spacing == 0)
      return 1'b1;
    if (derr_every_left > 0) begin
      derr_every_left--;
      return 1'b1;
    end
    return $urandom_range(0, 99) < derr_percent;
  endfunction

  // SIDEBAND
  function automatic void check_sideband(longint t);
    replay_entry_t required [$];
    replay_entry_t optional [$];
    logic matched = 1'b0;

    if (ready_driven) begin
      for (int lane = 0; lane < 2; lane++)
        if (lanes_shown[lane]) begin
          replay.accept(lane_ids[lane], t);
          accepted_count++;
        end
    end
    lanes_shown = '0;

    if (dfi_rpl_valid == 2'b10)
      fail("dfi_rpl_valid[1] without [0]");
    settle_replay(t);
    replay.offer_candidates(t, required, optional);

    for (int choice = 0; choice < (1 << optional.size()) && !matched; choice++) begin
      replay_entry_t shown [$];
      int r = 0;
      int o = 0;
      while (r < required.size() || o < optional.size()) begin
        if (o < optional.size() && (r >= required.size() || optional[o].id < required[r].id)) begin
          if (choice[o])
            shown.push_back(optional[o]);
          o++;
        end else begin
          shown.push_back(required[r]);
          r++;
        end
      end
      matched = 1'b1;
      for (int lane = 0; lane < 2; lane++) begin
        logic want = lane < shown.size();
        if (dfi_rpl_valid[lane] != want
            || (want && dfi_rpl_index[8*lane +: 8] != 8'(shown[lane].seq)))
          matched = 1'b0;
      end
      if (matched)
        for (int lane = 0; lane < 2; lane++)
          if (dfi_rpl_valid[lane])
            lane_ids[lane] = shown[lane].id;
    end

    if (!matched) begin
      string want = "";
      foreach (required[i])
        want = {want, $sformatf(" %0d", required[i].seq % INDEX_COUNT)};
      foreach (optional[i])
        want = {want, $sformatf(" (%0d)", optional[i].seq % INDEX_COUNT)};
      fail($sformatf("sideband shows valid %b index %0d %0d, expected the first two of:%s",
                     dfi_rpl_valid, dfi_rpl_index[7:0], dfi_rpl_index[15:8], want));
    end else begin
      lanes_shown = dfi_rpl_valid;
    end
  endfunction

  // A DERR reported while REPLAY_EN changes shows at its first offer whether
  // it was queued. The controller drops the index that it was never offered.
  function automatic void settle_replay(longint t);
    replay_entry_t entries [$] = replay.listed;
    foreach (entries[i]) begin
      logic shown;
      logic queued;
      if (!entries[i].tentative || entries[i].first_offer > t)
        continue;
      if (!replay_change.open) begin
        queued = replay.replay_enable;
      end else begin
        shown = 1'b0;
        for (int lane = 0; lane < 2; lane++)
          if (dfi_rpl_valid[lane] && dfi_rpl_index[8*lane +: 8] == 8'(entries[i].seq))
            shown = 1'b1;
        queued = shown;
        if (!replay_change.observe(entries[i].derr_edge, queued != replay_change.old_value))
          fail($sformatf("DERR at edge %0d after the CTRL response still saw the old REPLAY_EN %b",
                         entries[i].derr_edge, replay_change.old_value));
        if (!replay_change.open)
          replay.replay_enable = replay_change.new_value;
      end
      replay.settle(entries[i].id, queued);
      if (!queued)
        foreach (pending[k])
          if (pending[k].seq == entries[i].seq) begin
            pending.delete(k);
            break;
          end
    end
  endfunction

  // READ DATA CHECK
  function automatic void check_read_data(longint t);
    for (int s = 0; s < 2; s++) begin
      release_t item;
      int latency;
      int phase;
      burst_t data = dfi_rddata[256*s +: 256];
      if (dfi_rddata_valid[2*s] != dfi_rddata_valid[2*s + 1])
        fail($sformatf("dfi_rddata_valid %b differs within slot %0d", dfi_rddata_valid, s));
      if (!dfi_rddata_valid[2*s])
        continue;
      if (reads.released.size() == 0) begin
        fail($sformatf("read data in slot %0d with no read due", s));
        continue;
      end
      item = reads.released.pop_front();
      latency = int'(t - item.expire);
      phase = int'((item.expire - last_dfi_edge) % 4);
      if (phase < 0)
        phase += 4;
      if (latency < 1 || latency > READ_PATH_LIMIT)
        fail($sformatf("read %0d returned %0d cycles after its expiry, the limit is %0d",
                       item.id, latency, READ_PATH_LIMIT));
      if (latency > longest_read_latency)
        longest_read_latency = latency;
      if (latency_by_phase[phase] < 0)
        latency_by_phase[phase] = latency;
      else if (latency_by_phase[phase] != latency)
        fail($sformatf("read %0d returned %0d cycles after expiry, earlier reads of phase %0d took %0d",
                       item.id, latency, phase, latency_by_phase[phase]));
      if (dfi_rddata_poison[s] !== item.poison || data !== item.data)
        fail($sformatf("read %0d: poison %b data %h, expected poison %b data %h",
                       item.id, dfi_rddata_poison[s], data, item.poison, item.data));
      read_bursts++;
      if (t >= window_start && t < window_end)
        window_reads++;
    end
    if (reads.released.size() != 0 && reads.released[0].expire + READ_PATH_LIMIT < t) begin
      fail($sformatf("read %0d expired at %0d and has not returned", reads.released[0].id,
                     reads.released[0].expire));
      void'(reads.released.pop_front());
    end
  endfunction

  // CONTROLLER DECISION
  // An index reported while REPLAY_EN changes is reissued only once its
  // offer has shown that it was queued
  function automatic logic replay_due(longint edge_number, int s, int seq);
    if (!auto_replay || pending.size() == 0 || edge_number + 2 * s < pending[0].derr_edge + 7
        || seq < pending[0].min_seq)
      return 1'b0;
    foreach (replay.listed[i])
      if (replay.listed[i].tentative && replay.listed[i].seq == pending[0].seq)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic command_t decide(longint next_edge);
    command_t command = '{default: '0};
    int seq = replay.next_seq;
    logic scripted = commands.size() != 0;
    if (!dfi_init_complete)
      return command;
    if (enable_change.open) begin
      command.write = 2'b11;
      command.read = 2'b11;
      command.data = random_word();
      command.forced = 1'b1;
      return command;
    end
    if (scripted)
      command = commands.pop_front();
    else
      command.data = random_word();
    for (int s = 0; s < 2; s++) begin
      if (!command.write[s] && replay_due(next_edge, s, seq)) begin
        command.write[s] = 1'b1;
        command.marked[s] = 1'b1;
        void'(pending.pop_front());
      end else if (!scripted && writes_left > 0 && $urandom_range(0, 99) < write_percent) begin
        command.write[s] = 1'b1;
        writes_left--;
      end
      if (command.write[s])
        seq++;
      if (!scripted && reads_left > 0 && $urandom_range(0, 99) < read_percent) begin
        command.read[s] = 1'b1;
        reads_left--;
      end
    end
    return command;
  endfunction

  // Slot 0's beat 0 of a deferred cycle sampled at E is launched at E + 5
  // if the cycle was taken. Once a cycle shows the new ENABLE, every later
  // one is modelled with it.
  function automatic void settle_enable(longint t);
    while (deferred.size() != 0 && deferred[0].edge_number + 5 <= t) begin
      deferred_t item = deferred.pop_front();
      logic taken = phy_wr_valid;
      if (item.edge_number + 5 != t)
        fail($sformatf("cycle at edge %0d settled late", item.edge_number));
      if (!enable_change.observe(item.edge_number, taken != enable_change.old_value))
        fail($sformatf("transfer at edge %0d after the CTRL response still saw the old ENABLE %b",
                       item.edge_number, enable_change.old_value));
      if (taken)
        capture_dfi(item.edge_number, item.command);
      if (!enable_change.open) begin
        enable = enable_change.new_value;
        while (deferred.size() != 0) begin
          item = deferred.pop_front();
          if (enable)
            capture_dfi(item.edge_number, item.command);
        end
      end
    end
  endfunction

  // Closes both changes once their last requests have settled. A change that
  // no later request showed is taken as made.
  function automatic void end_changes();
    if (deferred.size() != 0)
      fail("cycles sampled during an ENABLE change were never settled");
    foreach (replay.listed[i])
      if (replay.listed[i].tentative)
        fail($sformatf("DERR at edge %0d during a REPLAY_EN change was never settled", replay.listed[i].derr_edge));
    if (enable_change.open) begin
      enable_change.open = 1'b0;
      enable = enable_change.new_value;
    end
    if (replay_change.open) begin
      replay_change.open = 1'b0;
      replay.replay_enable = replay_change.new_value;
    end
  endfunction

  // MAIN STEP
  // Runs shortly after every clk_phy edge t: outputs launched at t are checked,
  // inputs captured at t are modelled, and the inputs for later edges driven.
  task automatic step();
    longint t = cycle;
    settle_enable(t);
    check_write_beats(t);
    capture_derr(t);
    step_reads(t);

    if (next_rd_latency >= 0 && reads.unexpired.size() == 0) begin
      rd_latency = next_rd_latency;
      next_rd_latency = -1;
    end
    if (next_derr_latency >= 0 && t - last_launch > 32) begin
      derr_latency = next_derr_latency;
      next_derr_latency = -1;
    end

    if (!rst_phy_n && t > 8) begin
      if (dfi_rddata_valid != 0 || dfi_rpl_valid != 0)
        fail("DFI valid outputs high during rst_phy_n");
    end

    if (dfi_edge) begin
      last_dfi_edge = t;
      if (phy_reset_active && init_before && rst_phy_n)
        phy_reset_active = 1'b0;
      if (!dfi_rst_n && !dfi_reset_active)
        dfi_reset_begin();
      else if (dfi_rst_n && dfi_reset_active)
        dfi_reset_active = 1'b0;

      if (phy_reset_active || dfi_reset_active) begin
        if (dfi_rddata_valid != 0 || dfi_rpl_valid != 0)
          fail($sformatf("DFI valid outputs high in reset: rddata_valid %b rpl_valid %b",
                         dfi_rddata_valid, dfi_rpl_valid));
        lanes_shown = '0;
      end else begin
        if (init_before && driven.forced && enable_change.open)
          deferred.push_back('{t, driven});
        else if (enable && init_before)
          capture_dfi(t, driven);
        check_sideband(t);
        check_read_data(t);
      end

      driven = decide(t + 4);
      ready_driven = ready_plan.size() != 0 ? ready_plan.pop_front() : $urandom_range(0, 99) < ready_percent;
      dfi_wrdata = driven.data;
      dfi_wrdata_en = {{2{driven.write[1]}}, {2{driven.write[0]}}};
      dfi_wrdata_replay = driven.marked;
      dfi_rddata_en = {{2{driven.read[1]}}, {2{driven.read[0]}}};
      dfi_rpl_ready = ready_driven;
    end
    init_before = dfi_init_complete;

    if (orphan_left > 0 && t % orphan_spacing == 0) begin
      derr_at[t + 2] = 1'b1;
      orphan_left--;
    end
    derr_driven = derr_at.exists(t + 1);
    if (derr_driven)
      derr_at.delete(t + 1);
    phy_derr = derr_driven;
    beat_driven_valid = beats.exists(t + 1);
    if (beat_driven_valid) begin
      beat_driven = beats[t + 1];
      beats.delete(t + 1);
      phy_rd_dq = beat_driven.dq;
      phy_rd_ecc = beat_driven.ecc;
      phy_rd_par = beat_driven.par;
      phy_rd_sev = beat_driven.sev;
    end else begin
      phy_rd_dq = {4{32'hA5A5_5A5A}};
      phy_rd_ecc = '1;
      phy_rd_par = '1;
      phy_rd_sev = '1;
    end
    phy_rd_valid = beat_driven_valid;

    if (t % 64 == 0)
      foreach (launch_seq[edge_number])
        if (edge_number < t - 64)
          launch_seq.delete(edge_number);
  endtask

  initial begin
    driven = '{default: '0};
    dfi_wrdata = '0;
    dfi_wrdata_en = '0;
    dfi_wrdata_replay = '0;
    dfi_rddata_en = '0;
    dfi_rpl_ready = 1'b0;
    phy_rd_dq = '0;
    phy_rd_ecc = '0;
    phy_rd_par = '0;
    phy_rd_sev = '0;
    phy_rd_valid = 1'b0;
    phy_derr = 1'b0;
  end

  always @(posedge clk_phy) begin
    #0.2;
    step();
  end

endmodule
