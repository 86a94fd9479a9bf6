package gbx_ref_pkg;

  // BURST FORMAT
  localparam int BURST_BITS  = 256;
  localparam int DFI_BITS    = 512;
  localparam int LANES       = 4;
  localparam int UI_COUNT    = 8;
  localparam int QUEUE_DEPTH = 8;
  localparam int INDEX_COUNT = 256;
  localparam int READ_PATH_LIMIT = 18;
  localparam int REPLAY_BUDGET   = 12;

  typedef logic [BURST_BITS-1:0] burst_t;
  typedef logic [31:0]           ecc_t;     // bit 4*u + k
  typedef logic [15:0]           par_t;     // bit 2*u + j
  typedef logic [15:0]           sev_t;     // bit 2*u + s

  typedef struct packed {
    burst_t data;
    ecc_t   ecc;
    par_t   par;
    sev_t   sev;
  } phy_burst_t;

  // EVENTS
  localparam int EV_CORRECTED        = 0;
  localparam int EV_UNCORRECTABLE    = 1;
  localparam int EV_RD_PARITY        = 2;
  localparam int EV_DERR             = 3;
  localparam int EV_REPLAY           = 4;
  localparam int EV_REPLAY_MISS      = 5;
  localparam int EV_ORPHAN_DERR      = 6;
  localparam int EV_QUEUE_FULL       = 7;
  localparam int EV_FIFO_LATE        = 8;
  localparam int EV_FIFO_OVERFLOW    = 9;
  localparam int EV_FIFO_UNSOLICITED = 10;
  localparam int EV_SEV_SINGLE       = 11;
  localparam int EV_SEV_MULTI        = 12;
  localparam int EV_SEV_UNCORRECTED  = 13;
  localparam int EVENTS              = 14;

  typedef logic [EVENTS-1:0] events_t;
  typedef int unsigned       tally_t [EVENTS];

  function automatic string event_name(int i);
    case (i)
      EV_CORRECTED:        return "CORRECTED";
      EV_UNCORRECTABLE:    return "UNCORRECTABLE";
      EV_RD_PARITY:        return "RD_PARITY";
      EV_DERR:             return "DERR";
      EV_REPLAY:           return "REPLAY";
      EV_REPLAY_MISS:      return "REPLAY_MISS";
      EV_ORPHAN_DERR:      return "ORPHAN_DERR";
      EV_QUEUE_FULL:       return "QUEUE_FULL";
      EV_FIFO_LATE:        return "FIFO_LATE";
      EV_FIFO_OVERFLOW:    return "FIFO_OVERFLOW";
      EV_FIFO_UNSOLICITED: return "FIFO_UNSOLICITED";
      EV_SEV_SINGLE:       return "SEV_SINGLE";
      EV_SEV_MULTI:        return "SEV_MULTI";
      default:             return "SEV_UNCORRECTED";
    endcase
  endfunction

  // REGISTER MAP
  localparam logic [11:0] REG_ID     = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_PARAM  = 12'h008;

  localparam logic [31:0] ID_VALUE           = 32'h4742_5801;
  localparam logic [31:0] CTRL_RESET         = 32'h3;
  localparam logic [31:0] RD_LATENCY_RESET   = 32'h20;
  localparam logic [31:0] DERR_LATENCY_RESET = 32'h8;
  localparam int          RD_LATENCY_MIN     = 12;
  localparam int          RD_LATENCY_MAX     = 127;
  localparam int          DERR_LATENCY_MIN   = 4;
  localparam int          DERR_LATENCY_MAX   = 31;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  function automatic logic [11:0] reg_ctrl(int pc);
    return 12'(12'h100 + 12'h100 * pc);
  endfunction

  function automatic logic [11:0] reg_rd_latency(int pc);
    return 12'(12'h104 + 12'h100 * pc);
  endfunction

  function automatic logic [11:0] reg_derr_latency(int pc);
    return 12'(12'h108 + 12'h100 * pc);
  endfunction

  function automatic logic [11:0] reg_irq_mask(int pc);
    return 12'(12'h10C + 12'h100 * pc);
  endfunction

  function automatic logic [11:0] reg_sticky(int pc);
    return 12'(12'h110 + 12'h100 * pc);
  endfunction

  function automatic logic [11:0] reg_count(int pc, int i);
    return 12'(12'h140 + 12'h100 * pc + 4 * i);
  endfunction

  // HSIAO (72,64) CODE
  function automatic logic [7:0] rotate_left(logic [7:0] value, int amount);
    logic [15:0] doubled = {value, value} << amount;
    return doubled[15:8];
  endfunction

  function automatic logic [7:0] column(int i);
    int found = 0;
    if (i >= 56)
      return rotate_left(8'h1F, i - 56);
    for (int value = 0; value < 256; value++) begin
      if ($countones(8'(value)) == 3) begin
        if (found == i)
          return 8'(value);
        found++;
      end
    end
    return 8'h00;
  endfunction

  function automatic logic [63:0][7:0] build_columns();
    logic [63:0][7:0] columns;
    for (int i = 0; i < 64; i++)
      columns[i] = column(i);
    return columns;
  endfunction

  logic [63:0][7:0] COLUMNS = build_columns();

  // Row j selects the data bits whose column has bit j set
  function automatic logic [7:0][63:0] build_rows();
    logic [7:0][63:0] rows = '0;
    for (int i = 0; i < 64; i++)
      for (int j = 0; j < 8; j++)
        rows[j][i] = COLUMNS[i][j];
    return rows;
  endfunction

  logic [7:0][63:0] ROWS = build_rows();

  function automatic logic [7:0] check_bits(logic [63:0] data);
    logic [7:0] check;
    for (int j = 0; j < 8; j++)
      check[j] = ^(data & ROWS[j]);
    return check;
  endfunction

  function automatic int syndrome_to_bit(logic [7:0] syndrome);
    for (int i = 0; i < 64; i++)
      if (COLUMNS[i] == syndrome)
        return i;
    return -1;
  endfunction

  // BIT ORDERS
  // Codeword k data bit 8*u + b is UI u of DQ 8*k + b
  function automatic logic [63:0] lane_data(burst_t data, int k);
    logic [63:0] lane;
    for (int u = 0; u < UI_COUNT; u++)
      lane[8*u +: 8] = data[32*u + 8*k +: 8];
    return lane;
  endfunction

  function automatic burst_t set_lane_data(burst_t data, int k, logic [63:0] lane);
    for (int u = 0; u < UI_COUNT; u++)
      data[32*u + 8*k +: 8] = lane[8*u +: 8];
    return data;
  endfunction

  function automatic logic [7:0] lane_check(ecc_t ecc, int k);
    logic [7:0] check;
    for (int u = 0; u < UI_COUNT; u++)
      check[u] = ecc[4*u + k];
    return check;
  endfunction

  function automatic int data_bit_position(int k, int i);
    return 32 * (i / 8) + 8 * k + i % 8;
  endfunction

  function automatic int check_bit_position(int k, int j);
    return 4 * j + k;
  endfunction

  function automatic burst_t dfi_slot(logic [DFI_BITS-1:0] word, int s);
    return word[BURST_BITS*s +: BURST_BITS];
  endfunction

  // ENCODE
  // A poisoned burst has every check bit inverted, parity taken after that
  function automatic ecc_t encode(burst_t data, bit poison);
    ecc_t ecc;
    for (int k = 0; k < LANES; k++) begin
      logic [7:0] check = check_bits(lane_data(data, k));
      if (poison)
        check = ~check;
      for (int u = 0; u < UI_COUNT; u++)
        ecc[4*u + k] = check[u];
    end
    return ecc;
  endfunction

  function automatic par_t parity(burst_t data, ecc_t ecc);
    par_t par;
    for (int u = 0; u < UI_COUNT; u++)
      for (int j = 0; j < 2; j++)
        par[2*u + j] = ^data[32*u + 16*j +: 16] ^ ecc[4*u + 2*j] ^ ecc[4*u + 2*j + 1];
    return par;
  endfunction

  function automatic phy_burst_t encode_burst(burst_t data, bit poison);
    phy_burst_t burst;
    burst.data = data;
    burst.ecc  = encode(data, poison);
    burst.par  = parity(data, burst.ecc);
    burst.sev  = '0;
    return burst;
  endfunction

  // SEVERITY
  // Codeword k takes the codes of UI 2k and 2k + 1, ORed
  function automatic logic [1:0] severity_code(sev_t sev, int k);
    return sev[2*(2*k) +: 2] | sev[2*(2*k + 1) +: 2];
  endfunction

  function automatic sev_t severity_lines(int k, logic [1:0] code);
    sev_t sev = '0;
    sev[2*(2*k) +: 2] = code;
    return sev;
  endfunction

  // DECODE
  typedef struct packed {
    burst_t  data;
    logic    poison;
    events_t events;
  } decoded_t;

  function automatic decoded_t decode(phy_burst_t burst);
    decoded_t result;
    logic [7:0][1:0] corrected_parity = '0;   // per UI and group, bits corrected mod 2
    result.data   = burst.data;
    result.poison = 1'b0;
    result.events = '0;

    for (int k = 0; k < LANES; k++) begin
      logic [63:0] lane = lane_data(burst.data, k);
      logic [7:0] syndrome = lane_check(burst.ecc, k) ^ check_bits(lane);
      int position = syndrome_to_bit(syndrome);
      if (syndrome == 8'h00)
        continue;
      if (position >= 0) begin
        lane[position] = ~lane[position];
        result.data = set_lane_data(result.data, k, lane);
        corrected_parity[position / 8][k / 2] ^= 1'b1;
        result.events[EV_CORRECTED] = 1'b1;
      end else if ($countones(syndrome) == 1) begin
        for (int j = 0; j < 8; j++)
          if (syndrome[j])
            corrected_parity[j][k / 2] ^= 1'b1;
        result.events[EV_CORRECTED] = 1'b1;
      end else begin
        result.events[EV_UNCORRECTABLE] = 1'b1;
        result.poison = 1'b1;
      end
    end

    for (int u = 0; u < UI_COUNT; u++) begin
      for (int j = 0; j < 2; j++) begin
        logic mismatch = ^burst.data[32*u + 16*j +: 16] ^ burst.ecc[4*u + 2*j]
                         ^ burst.ecc[4*u + 2*j + 1] ^ burst.par[2*u + j];
        if (mismatch)
          result.events[EV_RD_PARITY] = 1'b1;
        if (mismatch != corrected_parity[u][j])
          result.poison = 1'b1;
      end
    end

    for (int k = 0; k < LANES; k++) begin
      case (severity_code(burst.sev, k))
        2'b01: result.events[EV_SEV_SINGLE] = 1'b1;
        2'b10: result.events[EV_SEV_MULTI] = 1'b1;
        2'b11: begin
          result.events[EV_SEV_UNCORRECTED] = 1'b1;
          result.poison = 1'b1;
        end
        default: ;
      endcase
    end
    return result;
  endfunction

  // ERROR PATTERNS
  function automatic phy_burst_t flip_data_bit(phy_burst_t burst, int k, int i);
    int position = data_bit_position(k, i);
    burst.data[position] = ~burst.data[position];
    return burst;
  endfunction

  function automatic phy_burst_t flip_check_bit(phy_burst_t burst, int k, int j);
    int position = check_bit_position(k, j);
    burst.ecc[position] = ~burst.ecc[position];
    return burst;
  endfunction

  // Three data bits of one codeword that the decoder takes for one other data
  // bit, two of them in one UI so that parity cannot reveal the miscorrection.
  // The bench confirms the choice against the columns at run time.
  typedef struct packed {
    logic [7:0] first;
    logic [7:0] second;
    logic [7:0] third;
    logic [7:0] miscorrected;
  } triple_t;

  localparam triple_t MISCORRECTING_TRIPLE = '{first: 8'd0, second: 8'd1, third: 8'd11, miscorrected: 8'd13};

  function automatic logic triple_miscorrects(triple_t triple);
    return (COLUMNS[triple.first] ^ COLUMNS[triple.second] ^ COLUMNS[triple.third]) == COLUMNS[triple.miscorrected]
           && triple.first / 8 == triple.second / 8 && triple.third / 8 == triple.miscorrected / 8
           && triple.first / 8 != triple.third / 8 && triple.third != triple.miscorrected;
  endfunction

  // REPLAY MODEL
  // The replay buffer, index counter and queue of one pseudo-channel. Entries
  // stay listed after they leave the queue so that the sideband can be checked.
  typedef struct {
    int     id;
    int     seq;            // sequence number of the failing burst, index = seq mod 256
    longint derr_edge;
    longint first_offer;    // the dfi_clk edge Q0
    longint accepted_edge;  // -1 while not accepted
    longint consumed_edge;  // dfi_clk edge of the marked slot, -1 while queued
    logic   tentative;      // reported while REPLAY_EN changes, queued until its offer shows otherwise
  } replay_entry_t;

  typedef struct {
    burst_t data;
    logic   poison;
    int     seq;
    int     source;         // seq of the replayed burst, -1 for a new or missed burst
    logic   miss;
    int     entry_id;       // the entry a marked slot consumed, -1 for none
  } sent_t;

  class replay_model;
    int            next_seq;
    burst_t        buffer_data [INDEX_COUNT];
    logic          buffer_poison [INDEX_COUNT];
    replay_entry_t queue [$];
    replay_entry_t listed [$];
    longint        take_edges [$];   // recent takes, in order
    int            next_id = 0;
    logic          replay_enable;
    tally_t        tally;

    function new();
      replay_enable = 1'b1;
      foreach (tally[i])
        tally[i] = 0;
      foreach (buffer_data[i])
        buffer_data[i] = '1;
      reset();
    endfunction

    // Transaction reset: the data in the buffer stays
    function void reset();
      next_seq = 0;
      queue.delete();
      take_edges.delete();
      listed.delete();
      foreach (buffer_poison[i])
        buffer_poison[i] = 1'b0;
    endfunction

    function void count(int event_number);
      tally[event_number]++;
    endfunction

    // An entry is pushed at X + 2, so a take from X + 3 on sees it
    function logic head_present(longint take_edge);
      return queue.size() != 0 && queue[0].derr_edge + 3 <= take_edge;
    endfunction

    function logic head_valid();
      return next_seq <= queue[0].seq + INDEX_COUNT;
    endfunction

    // A marked slot takes its head entry before its own burst is given an
    // index. Slot s of the cycle sampled at E takes it at E + 1 + 2s.
    function sent_t send(burst_t own_data, logic marked, longint edge_number, int slot);
      sent_t sent;
      logic present = head_present(edge_number + 1 + 2 * slot);
      sent.data = own_data;
      sent.poison = 1'b0;
      sent.source = -1;
      sent.miss = 1'b0;
      sent.entry_id = -1;

      if (marked) begin
        if (present && head_valid()) begin
          sent.source = queue[0].seq;
          sent.data = buffer_data[queue[0].seq % INDEX_COUNT];
          sent.poison = buffer_poison[queue[0].seq % INDEX_COUNT];
          count(EV_REPLAY);
        end else begin
          sent.poison = 1'b1;
          sent.miss = 1'b1;
          count(EV_REPLAY_MISS);
        end
        if (present) begin
          replay_entry_t head = queue.pop_front();
          take_edges.push_back(edge_number + 1 + 2 * slot);
          sent.entry_id = head.id;
          foreach (listed[i])
            if (listed[i].id == head.id)
              listed[i].consumed_edge = edge_number;
        end
      end

      sent.seq = next_seq;
      buffer_data[next_seq % INDEX_COUNT] = sent.data;
      buffer_poison[next_seq % INDEX_COUNT] = sent.poison;
      next_seq++;
      return sent;
    endfunction

    // seq is -1 for an orphan. The queue write at X + 2 counts the entries
    // held before that edge, so a take at X + 2 itself still counts, and one
    // at X + 1 that the model has not made yet (leaving) does not. A full
    // queue while REPLAY_EN changes leaves QUEUE_FULL undecided.
    logic undecided;

    function void derr(int seq, longint edge_number, longint first_offer, logic leaving,
                       logic tentative = 1'b0);
      replay_entry_t entry;
      int held = queue.size() - int'(leaving);
      undecided = 1'b0;
      while (take_edges.size() != 0 && take_edges[0] < edge_number)
        void'(take_edges.pop_front());
      foreach (take_edges[i])
        if (take_edges[i] >= edge_number + 2)
          held++;
      count(EV_DERR);
      if (seq < 0) begin
        count(EV_ORPHAN_DERR);
        return;
      end
      if (!replay_enable && !tentative)
        return;
      if (held >= QUEUE_DEPTH) begin
        undecided = tentative;
        if (!tentative)
          count(EV_QUEUE_FULL);
        return;
      end
      entry.id = next_id++;
      entry.seq = seq;
      entry.derr_edge = edge_number;
      entry.first_offer = first_offer;
      entry.accepted_edge = -1;
      entry.consumed_edge = -1;
      entry.tentative = tentative;
      queue.push_back(entry);
      listed.push_back(entry);
    endfunction

    // A tentative entry is kept if it was queued, else it is removed as if
    // never reported
    function void settle(int id, logic queued);
      for (int i = queue.size() - 1; i >= 0; i--)
        if (queue[i].id == id) begin
          if (queued)
            queue[i].tentative = 1'b0;
          else
            queue.delete(i);
        end
      for (int i = listed.size() - 1; i >= 0; i--)
        if (listed[i].id == id) begin
          if (queued)
            listed[i].tentative = 1'b0;
          else
            listed.delete(i);
        end
    endfunction

    function void accept(int id, longint edge_number);
      foreach (listed[i])
        if (listed[i].id == id && listed[i].accepted_edge < 0)
          listed[i].accepted_edge = edge_number;
    endfunction

    // Entries that the lanes launched at edge L may show, oldest first. An
    // entry consumed at L itself may still be shown once.
    function void offer_candidates(longint launch, ref replay_entry_t required[$],
                                   ref replay_entry_t optional[$]);
      required.delete();
      optional.delete();
      while (listed.size() != 0 && (listed[0].accepted_edge >= 0
             || (listed[0].consumed_edge >= 0 && listed[0].consumed_edge < launch)))
        void'(listed.pop_front());
      foreach (listed[i]) begin
        if (listed[i].accepted_edge >= 0 || listed[i].first_offer > launch)
          continue;
        if (listed[i].consumed_edge >= 0 && listed[i].consumed_edge < launch)
          continue;
        if (listed[i].consumed_edge == launch)
          optional.push_back(listed[i]);
        else
          required.push_back(listed[i]);
      end
    endfunction
  endclass

  // CONFIGURATION CHANGE
  // ENABLE or REPLAY_EN written under traffic reaches the datapath at one
  // clk_phy edge between the write and its response. Requests before it see
  // the old value and those after it the new one, and requests after the
  // response must see the new one. The edge is free, so the model takes it
  // from the first request that shows the new value.
  class config_change;
    logic   old_value;
    logic   new_value;
    logic   open = 1'b0;       // the write is in flight and no request has shown the new value
    longint due_edge = -1;     // requests from this edge on must see the new value
    longint change_edge = -1;  // the first request that showed it
    longint last_old_edge = -1;  // the last request before it that showed the old value

    function void start(logic from, logic to);
      old_value = from;
      new_value = to;
      open = 1'b1;
      due_edge = -1;
      change_edge = -1;
      last_old_edge = -1;
    endfunction

    // Returns 0 for a request after the response that still saw the old
    // value. The change is then taken as made, so that the model goes on.
    function logic observe(longint edge_number, logic seen_new);
      if (!open)
        return 1'b1;
      if (seen_new) begin
        open = 1'b0;
        change_edge = edge_number;
        return 1'b1;
      end
      if (due_edge >= 0 && edge_number >= due_edge) begin
        open = 1'b0;
        change_edge = edge_number;
        return 1'b0;
      end
      last_old_edge = edge_number;
      return 1'b1;
    endfunction

    function logic value();
      return open ? old_value : new_value;
    endfunction
  endclass

  // READ MODEL
  // Reads and arriving bursts matched in order by count
  typedef struct {
    longint expire;
    int     id;
  } read_t;

  typedef struct {
    longint expire;
    int     id;
    burst_t data;
    logic   poison;
  } release_t;

  class read_model;
    int         depth;
    read_t      unexpired [$];
    phy_burst_t fifo [$];
    int         dropped;      // pending dropped reads
    int         owed;
    release_t   released [$];
    int         next_id = 0;
    tally_t     tally;

    function new(int fifo_depth);
      depth = fifo_depth;
      foreach (tally[i])
        tally[i] = 0;
      reset();
    endfunction

    function void reset();
      unexpired.delete();
      fifo.delete();
      released.delete();
      dropped = 0;
      owed = 0;
    endfunction

    function int request(longint expire);
      read_t read;
      read.expire = expire;
      read.id = next_id++;
      unexpired.push_back(read);
      return read.id;
    endfunction

    function void arrive(phy_burst_t burst);
      if (owed > 0) begin
        owed--;
        return;
      end
      if (unexpired.size() == fifo.size() + dropped) begin
        tally[EV_FIFO_UNSOLICITED]++;
        return;
      end
      if (fifo.size() >= depth || dropped > 0) begin
        tally[EV_FIFO_OVERFLOW]++;
        dropped++;
        return;
      end
      fifo.push_back(burst);
    endfunction

    function void expire(read_t read);
      release_t out;
      out.expire = read.expire;
      out.id = read.id;
      if (fifo.size() != 0) begin
        decoded_t decoded = decode(fifo.pop_front());
        for (int i = 0; i < EVENTS; i++)
          if (decoded.events[i])
            tally[i]++;
        out.data = decoded.data;
        out.poison = decoded.poison;
      end else if (dropped > 0) begin
        dropped--;
        out.data = '0;
        out.poison = 1'b1;
      end else begin
        tally[EV_FIFO_LATE]++;
        owed++;
        out.data = '0;
        out.poison = 1'b1;
      end
      released.push_back(out);
    endfunction

    // A burst whose beat 1 is captured at R + RL + 1 is still in time for the
    // read that expires at R + RL, so arrivals at an edge go first and the
    // read that expired at the edge before is settled after them.
    function void step(longint edge_number, logic arrived, phy_burst_t burst);
      if (arrived)
        arrive(burst);
      while (unexpired.size() != 0 && unexpired[0].expire <= edge_number - 1)
        expire(unexpired.pop_front());
    endfunction

    function int outstanding();
      return unexpired.size() + released.size();
    endfunction
  endclass

endpackage
