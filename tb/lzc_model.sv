// LZC reference model

package lzc_model;

  // Lane group beat as seen at the pins
  typedef struct packed {
    bit        valid;
    bit        start;
    bit [63:0] data;
  } lane_t;

  // Link beat, lane[0] carries bytes 0 to 7
  typedef struct packed {
    lane_t lane1;
    lane_t lane0;
  } beat_t;

  typedef enum int {
    BEAT_IDLE,
    BEAT_MARKER,
    BEAT_RAW_FIRST,
    BEAT_COMP_FIRST,
    BEAT_LATER,
    BEAT_ILLEGAL
  } beat_kind_e;

  typedef enum int {
    DESC_LITERAL,
    DESC_COPY,
    DESC_CONTINUE
  } desc_kind_e;

  typedef struct {
    desc_kind_e kind;
    int         start;
    int         length;
    int         distance;
  } desc_t;

  // Ways to break a compressed flit on purpose
  typedef enum int {
    BAD_NONE,
    BAD_BYTE0,
    BAD_COPY_BYTE1,
    BAD_CONTINUE_BYTE1,
    BAD_COPY_LENGTH,
    BAD_CONTINUE_LENGTH,
    BAD_DISTANCE_LOW,
    BAD_DISTANCE_HIGH,
    BAD_BEFORE_MARKER,
    BAD_CONTINUE_FIRST,
    BAD_TOO_LONG,
    BAD_CUT_BY_START
  } bad_e;

  localparam int MAX_DISTANCE     = 1967;
  localparam int MIN_DISTANCE     = 16;
  localparam int TX_DISTANCE_BASE = 1952;

  // Register ring
  localparam bit [7:0] REG_ID            = 8'h00;
  localparam bit [7:0] REG_CONTROL       = 8'h01;
  localparam bit [7:0] REG_ERROR         = 8'h02;
  localparam bit [7:0] REG_TX_FLITS      = 8'h03;
  localparam bit [7:0] REG_TX_COMPRESSED = 8'h04;
  localparam bit [7:0] REG_TX_RETRIES    = 8'h05;
  localparam bit [7:0] REG_RX_FLITS      = 8'h06;
  localparam bit [7:0] REG_RX_DROPPED    = 8'h07;
  localparam bit [7:0] REG_RX_MARKERS    = 8'h08;
  localparam bit [15:0] ID_VALUE         = 16'h4C5A;
  localparam bit [15:0] CONTROL_RESET    = 16'h0001;

  localparam int ERR_TX_FRAMING       = 0;
  localparam int ERR_TX_ACK_UNDERFLOW = 1;
  localparam int ERR_RX_MALFORMED     = 2;
  localparam int ERR_RX_OVERFLOW0     = 3;
  localparam int ERR_RX_OVERFLOW1     = 4;
  localparam int ERR_RX_ALIGN         = 5;
  localparam int ERR_RX_EGRESS        = 6;

  function automatic string register_name(bit [7:0] address);
    case (address)
      REG_ID:            return "ID";
      REG_CONTROL:       return "CONTROL";
      REG_ERROR:         return "ERROR";
      REG_TX_FLITS:      return "TX_FLITS";
      REG_TX_COMPRESSED: return "TX_COMPRESSED";
      REG_TX_RETRIES:    return "TX_RETRIES";
      REG_RX_FLITS:      return "RX_FLITS";
      REG_RX_DROPPED:    return "RX_DROPPED";
      REG_RX_MARKERS:    return "RX_MARKERS";
      default:           return $sformatf("0x%02h", address);
    endcase
  endfunction

  function automatic bit [7:0] ring_header(bit response, bit write, bit [4:0] hops);
    return {1'b1, response, write, hops};
  endfunction

  function automatic bit [31:0] ring_packet(bit response, bit write, bit [4:0] hops,
                                            bit [7:0] address, bit [15:0] data);
    return {data[15:8], data[7:0], address, ring_header(response, write, hops)};
  endfunction

  // Random numbers, identical in every simulator
  class lzc_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int range(int low, int high);
      bit [31:0] span;
      if (high <= low)
        return low;
      span = high - low + 1;
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function bit [511:0] flit();
      bit [511:0] value;
      for (int w = 0; w < 16; w++)
        value[32*w +: 32] = next();
      return value;
    endfunction
  endclass

  function automatic beat_kind_e beat_kind(beat_t b);
    bit [1:0] valid;
    bit [1:0] start;
    valid = {b.lane1.valid, b.lane0.valid};
    start = {b.lane1.start, b.lane0.start};
    if (valid == 2'b00 && start == 2'b00)
      return BEAT_IDLE;
    if (valid == 2'b00 && start == 2'b11)
      return BEAT_MARKER;
    if (valid == 2'b11 && start == 2'b01)
      return BEAT_RAW_FIRST;
    if (valid == 2'b11 && start == 2'b10)
      return BEAT_COMP_FIRST;
    if (valid == 2'b11 && start == 2'b00)
      return BEAT_LATER;
    return BEAT_ILLEGAL;
  endfunction

  function automatic bit is_marker_half(lane_t l);
    return !l.valid && l.start;
  endfunction

  function automatic beat_t idle_beat();
    beat_t b;
    b = '0;
    return b;
  endfunction

  function automatic beat_t data_beat(bit [127:0] data, bit start0, bit start1);
    beat_t b;
    b.lane0.valid = 1'b1;
    b.lane0.start = start0;
    b.lane0.data  = data[63:0];
    b.lane1.valid = 1'b1;
    b.lane1.start = start1;
    b.lane1.data  = data[127:64];
    return b;
  endfunction

  function automatic beat_t marker_beat(bit [15:0] position0, bit [15:0] position1);
    beat_t b;
    b = '0;
    b.lane0.start      = 1'b1;
    b.lane0.data[15:0] = position0;
    b.lane1.start      = 1'b1;
    b.lane1.data[15:0] = position1;
    return b;
  endfunction

  function automatic string beat_text(beat_t b);
    return $sformatf("v%0d%0d s%0d%0d %016h_%016h", b.lane0.valid, b.lane1.valid,
                     b.lane0.start, b.lane1.start, b.lane1.data, b.lane0.data);
  endfunction

  // A decoded or expected flit
  class lzc_flit;
    bit [511:0] data;
    int         beats;
    bit         whole;
    bit         compressed;
    int         link_beats;
    int         token_bytes;
    bit         malformed;
    bit         uncertain;
    string      note;
    int         copies;
    int         index;
    bit         must;
    bit         no_cut;
    longint     first_cycle;
    realtime    first_time;

    function new();
      data        = '0;
      beats       = 0;
      whole       = 0;
      compressed  = 0;
      link_beats  = 0;
      token_bytes = 0;
      malformed   = 0;
      uncertain   = 0;
      note        = "";
      copies      = 0;
      index       = -1;
      must        = 1;
      no_cut      = 0;
      first_cycle = 0;
      first_time  = 0;
    endfunction
  endclass

  // Decoder of the link format and token stream. With transmit_rules set it
  // also holds the stream to what the transmitter may send; every breach is
  // then reported in error, where the receive side would only cut the flit.
  class lzc_decoder;
    bit       transmit_rules;
    bit [7:0] history [65536];
    bit [15:0] write_pos;
    int       since;
    bit       synced;

    // flit in progress
    int       state;
    lzc_flit  current;
    int       link_beats;
    int       out_beats;
    bit [7:0] stream [64];
    int       stream_len;
    int       read_index;
    bit       have_copy;
    int       last_distance;

    // results
    lzc_flit  done [$];
    string    error;
    string    malformed_reason;
    int       markers;
    int       malformed_count;
    int       stray_beats;
    int       quiet_beats;
    bit [15:0] last_marker;
    int       straddles;
    int       far_copies;
    int       max_distance;

    localparam int IDLE = 0;
    localparam int RAW  = 1;
    localparam int COMP = 2;

    function new(bit transmit);
      transmit_rules = transmit;
      foreach (history[i])
        history[i] = 8'h00;
      markers         = 0;
      malformed_count = 0;
      stray_beats     = 0;
      quiet_beats     = 0;
      straddles       = 0;
      far_copies      = 0;
      max_distance    = 0;
      error           = "";
      reset();
    endfunction

    function void reset();
      if (state != IDLE)
        finish_cut("reset");
      write_pos  = 0;
      since      = 0;
      synced     = 0;
      state      = IDLE;
      link_beats = 0;
      out_beats  = 0;
      stream_len = 0;
      read_index = 0;
    endfunction

    function bit busy();
      return state != IDLE;
    endfunction

    // Cut the flit in progress
    function void cut(string why);
      if (state != IDLE)
        finish_cut(why);
      state = IDLE;
    endfunction

    function void finish_cut(string why);
      current.whole = 0;
      current.beats = out_beats;
      current.link_beats = link_beats;
      if (current.note == "")
        current.note = why;
      done.push_back(current);
      state = IDLE;
    endfunction

    function void fail(string message);
      if (error == "")
        error = message;
    endfunction

    // Stop a flit at a malformed descriptor and wait for a marker
    function void malformed(string reason);
      if (transmit_rules)
        fail($sformatf("malformed flit at output beat %0d: %s", out_beats, reason));
      malformed_reason = reason;
      malformed_count++;
      current.malformed = 1;
      finish_cut(reason);
      synced = 0;
    endfunction

    function void write_beat(bit [127:0] data);
      for (int j = 0; j < 16; j++)
        history[16'(write_pos + j)] = data[8*j +: 8];
      current.data[128*out_beats +: 128] = data;
      out_beats++;
      write_pos = write_pos + 16;
      if (since < 65536)
        since = since + 16;
    endfunction

    function void start_flit(bit compressed, realtime t, longint cycle);
      current = new();
      current.compressed  = compressed;
      current.first_time  = t;
      current.first_cycle = cycle;
      state      = compressed ? COMP : RAW;
      link_beats = 0;
      out_beats  = 0;
      stream_len = 0;
      read_index = 0;
      have_copy  = 0;
    endfunction

    function void finish_whole();
      current.whole       = 1;
      current.beats       = 4;
      current.link_beats  = link_beats;
      current.token_bytes = current.compressed ? read_index : 64;
      done.push_back(current);
      state = IDLE;
    endfunction

    function void push(beat_t b, realtime t = 0, longint cycle = 0);
      beat_kind_e kind;
      kind = beat_kind(b);
      case (kind)
        BEAT_IDLE: begin
          if (transmit_rules && b != '0)
            fail($sformatf("idle beat with data %s", beat_text(b)));
          if (state != IDLE && transmit_rules)
            fail("idle beat inside a flit");
        end
        BEAT_ILLEGAL: begin
          fail($sformatf("illegal beat %s", beat_text(b)));
        end
        BEAT_MARKER: begin
          if (transmit_rules) begin
            if (b.lane0.data[63:16] != 0 || b.lane1.data[63:16] != 0)
              fail($sformatf("marker with upper bits set %s", beat_text(b)));
            if (b.lane0.data[15:0] != b.lane1.data[15:0])
              fail($sformatf("marker halves differ %s", beat_text(b)));
            if (b.lane0.data[5:0] != 0)
              fail($sformatf("marker position %0d not at a flit boundary", b.lane0.data[15:0]));
          end
          if (state != IDLE) begin
            if (transmit_rules)
              fail("marker inside a flit");
            current.uncertain = 1;
            malformed("marker inside a flit");
          end
          write_pos   = {b.lane0.data[15:6], 6'b0};
          since       = 0;
          synced      = 1;
          last_marker = b.lane0.data[15:0];
          markers++;
        end
        BEAT_RAW_FIRST, BEAT_COMP_FIRST: begin
          if (state != IDLE) begin
            if (transmit_rules)
              fail("flit start inside a flit");
            malformed("start beat inside a flit");
          end
          else if (!synced) begin
            if (transmit_rules)
              fail("flit before the first marker");
          end
          else begin
            start_flit(kind == BEAT_COMP_FIRST, t, cycle);
            take_beat(b);
          end
        end
        BEAT_LATER: begin
          // Dropped without a flag before the first marker and while
          // waiting for a marker, and with RX_MALFORMED once a marker has
          // been taken. Decoding goes on, because whether the receiver then
          // waits for a marker is left open.
          if (!synced)
            quiet_beats++;
          else if (state == IDLE) begin
            if (transmit_rules)
              fail("later beat outside a flit");
            stray_beats++;
          end
          else
            take_beat(b);
        end
        default: ;
      endcase
    endfunction

    function void take_beat(beat_t b);
      bit [127:0] data;
      data = {b.lane1.data, b.lane0.data};
      link_beats++;
      if (state == RAW) begin
        write_beat(data);
        if (out_beats == 4)
          finish_whole();
        return;
      end
      if (link_beats > 3) begin
        malformed("stream longer than three beats");
        return;
      end
      for (int j = 0; j < 16; j++)
        stream[stream_len + j] = data[8*j +: 8];
      stream_len = stream_len + 16;
      parse();
      if (state == COMP && out_beats < 4 && link_beats == 3)
        malformed("stream longer than three beats");
    endfunction

    function void parse();
      while (state == COMP && out_beats < 4) begin
        bit [7:0]   byte0;
        bit [7:0]   byte1;
        int         size;
        int         literals;
        int         s;
        int         n;
        int         d;
        desc_kind_e kind;
        bit [127:0] beat;
        int         lit_index;

        if (read_index >= stream_len)
          return;
        byte0 = stream[read_index];
        if (byte0 == 8'h00) begin
          kind = DESC_LITERAL;
          size = 1;
        end
        else if (byte0[7:4] == 4'h8) begin
          kind = DESC_COPY;
          size = 3;
        end
        else if (byte0[7:4] == 4'hC) begin
          kind = DESC_CONTINUE;
          size = 2;
        end
        else begin
          malformed($sformatf("descriptor byte 0 is 0x%02h", byte0));
          return;
        end
        if (read_index + size > stream_len)
          return;

        s = 0;
        n = 0;
        d = 0;
        if (kind != DESC_LITERAL) begin
          byte1 = stream[read_index + 1];
          s = byte0[3:0];
          n = int'(byte1[3:0]) + 1;
          if (kind == DESC_COPY) begin
            if (byte1[7]) begin
              malformed("copy byte 1 bit 7 set");
              return;
            end
            d = {byte1[6:4], stream[read_index + 2]};
          end
          else begin
            if (byte1[7:4] != 0) begin
              malformed("continued copy byte 1 upper bits set");
              return;
            end
            if (!have_copy) begin
              malformed("continued copy without a copy");
              return;
            end
            d = last_distance;
          end
          if (s + n > 16) begin
            malformed($sformatf("s %0d plus n %0d over 16", s, n));
            return;
          end
          if (d < MIN_DISTANCE || d > MAX_DISTANCE) begin
            malformed($sformatf("distance %0d out of range", d));
            return;
          end
          if (since < 65536 && d > since + s) begin
            malformed($sformatf("distance %0d before the marker (%0d bytes written)", d, since));
            return;
          end
          if (since < 65536 && d > since)
            current.uncertain = 1;
          if (transmit_rules) begin
            if (d > TX_DISTANCE_BASE + s)
              fail($sformatf("copy distance %0d at byte %0d over %0d", d, s, TX_DISTANCE_BASE + s));
          end
        end

        literals = (kind == DESC_LITERAL) ? 16 : 16 - n;
        if (read_index + size + literals > stream_len)
          return;

        // statistics for coverage
        if ((read_index % 16) + size > 16)
          straddles++;
        if (kind != DESC_LITERAL && d >= 1940)
          far_copies++;
        if (kind != DESC_LITERAL && d > max_distance)
          max_distance = d;

        lit_index = read_index + size;
        for (int j = 0; j < 16; j++) begin
          if (kind != DESC_LITERAL && j >= s && j < s + n)
            beat[8*j +: 8] = history[16'(write_pos + j - d)];
          else begin
            beat[8*j +: 8] = stream[lit_index];
            lit_index++;
          end
        end
        if (kind != DESC_LITERAL) begin
          have_copy     = 1;
          last_distance = d;
          current.copies++;
        end
        read_index = lit_index;
        write_beat(beat);
      end

      if (state == COMP && out_beats == 4) begin
        if (transmit_rules) begin
          if (stream_len - read_index >= 16)
            fail($sformatf("compressed flit of %0d bytes sent in %0d beats", read_index, link_beats));
          for (int j = read_index; j < stream_len; j++)
            if (stream[j] != 0)
              fail($sformatf("padding byte %0d is 0x%02h", j, stream[j]));
        end
        finish_whole();
      end
    endfunction
  endclass

  // Lane entry as stored in a receive FIFO, or a mark where a lane group
  // reset or overflow cut the stream
  typedef struct {
    bit      mark;
    lane_t   lane;
    realtime captured;
  } entry_t;

  // Receive side: pairs the lane groups' entries and decodes them
  class lzc_receiver;
    lzc_decoder decoder;
    entry_t     queue0 [$];
    entry_t     queue1 [$];
    bit         discard [2];
    int         align_errors;
    int         resyncs;
    int         markers;

    function new();
      decoder      = new(0);
      discard[0]   = 0;
      discard[1]   = 0;
      align_errors = 0;
      resyncs      = 0;
      markers      = 0;
    endfunction

    function void core_reset();
      queue0.delete();
      queue1.delete();
      discard[0] = 0;
      discard[1] = 0;
      decoder.reset();
    endfunction

    function void push(int lane, lane_t l, realtime t);
      entry_t e;
      e.mark = 0;
      e.lane = l;
      e.captured = t;
      if (lane == 0)
        queue0.push_back(e);
      else
        queue1.push_back(e);
      process();
    endfunction

    // Lane group reset or FIFO overflow
    function void resync();
      entry_t e;
      e.mark = 1;
      e.lane = '0;
      e.captured = 0;
      queue0.push_back(e);
      queue1.push_back(e);
      process();
    endfunction

    function void process();
      forever begin
        entry_t e0;
        entry_t e1;
        beat_t  b;
        realtime t;

        // each lane group drops entries up to its own half of a marker, and
        // keeps that half so the decoder takes the marker
        while (discard[0] && queue0.size() > 0 && !queue0[0].mark) begin
          if (is_marker_half(queue0[0].lane))
            discard[0] = 0;
          else
            void'(queue0.pop_front());
        end
        while (discard[1] && queue1.size() > 0 && !queue1[0].mark) begin
          if (is_marker_half(queue1[0].lane))
            discard[1] = 0;
          else
            void'(queue1.pop_front());
        end
        if (queue0.size() == 0 || queue1.size() == 0)
          return;

        if (queue0[0].mark && queue1[0].mark) begin
          void'(queue0.pop_front());
          void'(queue1.pop_front());
          decoder.cut("lane group reset");
          discard[0] = 1;
          discard[1] = 1;
          resyncs++;
          continue;
        end
        if (queue0[0].mark) begin
          void'(queue1.pop_front());
          continue;
        end
        if (queue1[0].mark) begin
          void'(queue0.pop_front());
          continue;
        end
        if (discard[0] || discard[1])
          continue;

        e0 = queue0.pop_front();
        e1 = queue1.pop_front();
        b.lane0 = e0.lane;
        b.lane1 = e1.lane;
        t = (e0.captured > e1.captured) ? e0.captured : e1.captured;
        if (is_marker_half(e0.lane) != is_marker_half(e1.lane) ||
            beat_kind(b) == BEAT_ILLEGAL) begin
          align_errors++;
          decoder.cut("lane misalignment");
          discard[0] = 1;
          discard[1] = 1;
          continue;
        end
        if (beat_kind(b) == BEAT_MARKER)
          markers++;
        decoder.push(b, t);
      end
    endfunction
  endclass

  // Encoder of legal and malformed receive streams. It keeps the history the
  // receiver will hold, so the flit that a descriptor plan stands for is known.
  class lzc_encoder;
    bit [7:0]   history [65536];
    bit [15:0]  write_pos;
    int         since;
    lzc_random  rng;

    function new(lzc_random r);
      rng = r;
      foreach (history[i])
        history[i] = 8'h00;
      write_pos = 0;
      since     = 0;
    endfunction

    function beat_t marker(bit [15:0] position0, bit [15:0] position1);
      write_pos = {position0[15:6], 6'b0};
      since     = 0;
      return marker_beat(position0, position1);
    endfunction

    function void write_beat(bit [127:0] data);
      for (int j = 0; j < 16; j++)
        history[16'(write_pos + j)] = data[8*j +: 8];
      write_pos = write_pos + 16;
      if (since < 65536)
        since = since + 16;
    endfunction

    // Raw flit, cut after the given number of beats
    function void raw(bit [511:0] data, ref beat_t beats [$], input int count = 4);
      for (int k = 0; k < count; k++)
        beats.push_back(data_beat(data[128*k +: 128], k == 0, 1'b0));
      for (int k = 0; k < 4; k++)
        write_beat(data[128*k +: 128]);
    endfunction

    // Largest legal distance at output beat k of the next flit
    function int distance_limit(int k);
      int limit;
      limit = since + 16 * k;
      if (since >= 65536)
        limit = MAX_DISTANCE;
      return (limit < MAX_DISTANCE) ? limit : MAX_DISTANCE;
    endfunction

    function int random_distance(int limit);
      int pick;
      pick = rng.range(0, 9);
      if (pick < 3)
        return rng.range(MIN_DISTANCE, (limit < 48) ? limit : 48);
      if (pick == 3)
        return MIN_DISTANCE;
      if (pick == 4 && limit >= 17)
        return 17;
      if (pick == 5)
        return limit;
      return rng.range(MIN_DISTANCE, limit);
    endfunction

    // Random legal plan
    function void plan_random(ref desc_t plan [4], input int copy_percent = 60);
      bit have_copy;
      have_copy = 0;
      for (int k = 0; k < 4; k++) begin
        int limit;
        limit = distance_limit(k);
        plan[k].kind = DESC_LITERAL;
        plan[k].start = 0;
        plan[k].length = 16;
        plan[k].distance = 0;
        if (limit >= MIN_DISTANCE && rng.chance(copy_percent)) begin
          plan[k].start  = rng.range(0, 15);
          plan[k].length = rng.range(1, 16 - plan[k].start);
          if (rng.chance(40)) begin
            plan[k].start  = 0;
            plan[k].length = rng.range(13, 16);
          end
          if (have_copy && rng.chance(40))
            plan[k].kind = DESC_CONTINUE;
          else begin
            plan[k].kind     = DESC_COPY;
            plan[k].distance = random_distance(limit);
            have_copy        = 1;
          end
        end
      end
    endfunction

    // Token bytes of one plan, with bad applied at output beat bad_beat
    function int plan_length(desc_t plan [4]);
      int length;
      length = 0;
      foreach (plan[k])
        case (plan[k].kind)
          DESC_LITERAL:  length += 17;
          DESC_COPY:     length += 3 + 16 - plan[k].length;
          DESC_CONTINUE: length += 2 + 16 - plan[k].length;
          default: ;
        endcase
      return length;
    endfunction

    // Compressed flit from a plan. good returns the output beats that the
    // receiver can produce before it meets the fault.
    function void compressed(desc_t plan [4], ref beat_t beats [$],
                             input bad_e bad, input int bad_beat,
                             output bit [511:0] result, output int good,
                             output int token_bytes);
      bit [7:0]   tokens [$];
      bit [15:0]  base;
      int         last_distance;
      int         beat_count;
      int         need [4];

      base = write_pos;
      last_distance = 0;
      good = 4;
      for (int k = 0; k < 4; k++) begin
        bit [7:0] byte0;
        bit [7:0] byte1;
        int       s;
        int       n;
        int       d;
        bit [127:0] out;
        bit       broken;
        int       desc_index;

        s = plan[k].start;
        n = plan[k].length;
        d = (plan[k].kind == DESC_CONTINUE) ? last_distance : plan[k].distance;
        broken = (bad != BAD_NONE && bad != BAD_TOO_LONG && bad != BAD_CUT_BY_START && k == bad_beat);
        if (broken)
          good = k;

        desc_index = tokens.size();
        case (plan[k].kind)
          DESC_LITERAL: begin
            byte0 = 8'h00;
            tokens.push_back(byte0);
          end
          DESC_COPY: begin
            byte0 = {4'h8, 4'(s)};
            byte1 = {1'b0, 3'(d >> 8), 4'(n - 1)};
            if (broken && bad == BAD_COPY_BYTE1)
              byte1[7] = 1'b1;
            tokens.push_back(byte0);
            tokens.push_back(byte1);
            tokens.push_back(8'(d));
          end
          DESC_CONTINUE: begin
            byte0 = {4'hC, 4'(s)};
            byte1 = {4'h0, 4'(n - 1)};
            if (broken && bad == BAD_CONTINUE_BYTE1)
              byte1[7:4] = 4'(rng.range(1, 15));
            tokens.push_back(byte0);
            tokens.push_back(byte1);
          end
          default: ;
        endcase
        if (broken && bad == BAD_BYTE0) begin
          case (rng.range(0, 2))
            0:       tokens[desc_index] = 8'(rng.range(8'h01, 8'h7F));
            1:       tokens[desc_index] = 8'(rng.range(8'h90, 8'hBF));
            default: tokens[desc_index] = 8'(rng.range(8'hD0, 8'hFF));
          endcase
        end

        for (int j = 0; j < 16; j++) begin
          if (plan[k].kind != DESC_LITERAL && j >= s && j < s + n) begin
            out[8*j +: 8] = history[16'(write_pos + j - d)];
          end
          else begin
            out[8*j +: 8] = 8'(rng.next());
            tokens.push_back(out[8*j +: 8]);
          end
        end
        result[128*k +: 128] = out;
        write_beat(out);
        if (plan[k].kind != DESC_LITERAL)
          last_distance = d;
        need[k] = tokens.size();
      end

      token_bytes = tokens.size();
      beat_count = (tokens.size() + 15) / 16;
      if (bad == BAD_TOO_LONG) begin
        beat_count = 4;
        good = 0;
        for (int k = 0; k < 4; k++)
          if (need[k] <= 48)
            good = k + 1;
      end
      else if (bad == BAD_CUT_BY_START) begin
        beat_count = bad_beat;
        good = 0;
        for (int k = 0; k < 4; k++)
          if (need[k] <= 16 * beat_count)
            good = k + 1;
      end
      while (tokens.size() < 16 * beat_count)
        tokens.push_back(8'h00);
      for (int k = 0; k < beat_count; k++) begin
        bit [127:0] data;
        for (int j = 0; j < 16; j++)
          data[8*j +: 8] = tokens[16*k + j];
        beats.push_back(data_beat(data, 1'b0, k == 0));
      end
    endfunction

    // Plan whose descriptor at bad_beat carries the given fault. The beats
    // ahead of it are short copies where the window allows, so the fault is
    // met before the stream outgrows three beats.
    function void plan_bad(ref desc_t plan [4], input bad_e bad, input int bad_beat);
      for (int k = 0; k < 4; k++) begin
        plan[k].kind = DESC_LITERAL;
        plan[k].start = 0;
        plan[k].length = 16;
        plan[k].distance = 0;
        if (k < bad_beat && distance_limit(k) >= MIN_DISTANCE) begin
          plan[k].kind = DESC_COPY;
          plan[k].start = rng.range(0, 2);
          plan[k].length = 16 - plan[k].start;
          plan[k].distance = rng.range(MIN_DISTANCE, distance_limit(k));
        end
      end
      case (bad)
        BAD_BYTE0, BAD_COPY_BYTE1: begin
          plan[bad_beat].kind = (bad == BAD_BYTE0 && rng.chance(30)) ? DESC_LITERAL : DESC_COPY;
          plan[bad_beat].start = 2;
          plan[bad_beat].length = 10;
          plan[bad_beat].distance = MIN_DISTANCE;
        end
        BAD_CONTINUE_BYTE1: begin
          plan[bad_beat].kind = DESC_CONTINUE;
          plan[bad_beat].start = 1;
          plan[bad_beat].length = 9;
        end
        BAD_COPY_LENGTH: begin
          plan[bad_beat].kind = DESC_COPY;
          plan[bad_beat].start = rng.range(1, 15);
          plan[bad_beat].length = rng.range(17 - plan[bad_beat].start, 16);
          plan[bad_beat].distance = MIN_DISTANCE;
        end
        BAD_CONTINUE_LENGTH: begin
          plan[bad_beat].kind = DESC_CONTINUE;
          plan[bad_beat].start = rng.range(1, 15);
          plan[bad_beat].length = rng.range(17 - plan[bad_beat].start, 16);
        end
        BAD_DISTANCE_LOW: begin
          plan[bad_beat].kind = DESC_COPY;
          plan[bad_beat].start = 0;
          plan[bad_beat].length = 16;
          plan[bad_beat].distance = rng.chance(50) ? 15 : rng.range(0, 15);
        end
        BAD_DISTANCE_HIGH: begin
          plan[bad_beat].kind = DESC_COPY;
          plan[bad_beat].start = 0;
          plan[bad_beat].length = 16;
          plan[bad_beat].distance = rng.chance(50) ? MAX_DISTANCE + 1 : rng.range(MAX_DISTANCE + 1, 2047);
        end
        BAD_BEFORE_MARKER: begin
          // every source byte lies before the marker, whichever byte is checked
          plan[bad_beat].kind = DESC_COPY;
          plan[bad_beat].start = rng.range(0, 4);
          plan[bad_beat].length = rng.range(1, 8);
          plan[bad_beat].distance = distance_limit(bad_beat) + plan[bad_beat].start
                                    + plan[bad_beat].length + rng.range(0, 8);
          if (plan[bad_beat].distance < MIN_DISTANCE)
            plan[bad_beat].distance = MIN_DISTANCE;
        end
        BAD_CONTINUE_FIRST: begin
          for (int k = 0; k < bad_beat; k++)
            plan[k].kind = DESC_LITERAL;
          plan[bad_beat].kind = DESC_CONTINUE;
          plan[bad_beat].start = 0;
          plan[bad_beat].length = 16;
        end
        default: ;
      endcase
    endfunction
  endclass

  // ERROR as a read may show it. A flag cleared by a write reads clear until
  // an event sets it again, so a read never shows a snapshot taken before
  // the core applied the clear.
  class lzc_error_flags;
    bit [6:0] cleared;

    function new();
      cleared = '0;
    endfunction

    function void write_clear(bit [15:0] value);
      cleared |= value[6:0];
    endfunction

    function void event_set(int flag);
      cleared[flag] = 0;
    endfunction

    function bit [6:0] stale(bit [15:0] value);
      return value[6:0] & cleared;
    endfunction
  endclass

  // With test_mode set a lane group reset stops the FIFO reads as its pin
  // falls. A beat whose later half was captured less than this many core_clk
  // cycles before the fall has not been read by then and never reaches pl_rx.
  localparam int TEST_MODE_RESET_LOST_CYCLES = 3;

  function automatic int beats_kept_by_test_mode_reset(realtime captured [$], realtime fall, real period);
    int kept;
    kept = 0;
    foreach (captured[i])
      if (fall - captured[i] >= TEST_MODE_RESET_LOST_CYCLES * period)
        kept = i + 1;
    return kept;
  endfunction

endpackage
