// Deframer testbench

`timescale 1ns / 1ps

module deframer_tb;

  import deframer_model_pkg::*;

  // register offsets
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] LANE_ENABLE = 12'h004;
  localparam logic [11:0] QUEUE_MAP = 12'h008;
  localparam logic [11:0] CLEAR = 12'h00c;
  localparam logic [11:0] STATUS = 12'h010;
  localparam logic [11:0] THRESHOLD = 12'h020;
  localparam logic [11:0] PRBS_SEED = 12'h040;
  localparam logic [11:0] LANE_STATUS = 12'h100;
  localparam logic [11:0] FRAME_COUNT = 12'h104;
  localparam logic [11:0] BLOCK_COUNT = 12'h108;
  localparam logic [11:0] PILOT_ERROR_COUNT = 12'h10c;
  localparam logic [11:0] QUEUE_STATUS = 12'h180;
  localparam logic [11:0] REFERENCE = 12'h184;
  localparam logic [11:0] MERGER_STATUS = 12'h200;
  localparam logic [11:0] PARITY_ERROR_COUNT = 12'h204;
  localparam logic [11:0] ALIGN_COUNT = 12'h208;
  localparam logic [11:0] WORD_COUNT = 12'h20c;

  // register values
  localparam logic [31:0] ID_VALUE = 32'h44465201;
  localparam logic [23:0] IDENTITY_MAP = 24'hfac688;
  localparam int STATUS_CORE_READY = 0;
  localparam int STATUS_FEC_READY = 1;
  localparam int STATUS_CORE_LOST = 4;
  localparam int STATUS_FEC_LOST = 5;
  localparam int STATUS_CORE_PENDING = 8;
  localparam int STATUS_FEC_PENDING = 9;

  // limits
  localparam int WRITE_LATENCY_LIMIT = 7;
  localparam int READ_LATENCY_LIMIT = 5;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int FEC_RESET_CYCLES = 64;
  localparam int APB_RESET_CYCLES = 8;
  localparam int APB_TIMEOUT_CYCLES = 32;
  localparam int HELD_WORD_LIMIT = 127;
  localparam int EXCESS_SKEW_SYMBOLS = 256;
  localparam int INSTANCES = 16;

  // Realignment after a change waits for the next multiframe start, so checks on the
  // taking-part set resume a multiframe and some after the change.
  localparam realtime SETTLE_NS = 2300.0;
  localparam realtime MAXIMUM_AGE_NS = 600.0;
  localparam realtime MULTIFRAME_NS = 1820.0;

  // clocks
  realtime core_period = 0.888889;
  realtime fec_period = 0.914286;
  localparam realtime APB_PERIOD = 10.0;
  localparam realtime SCAN_PERIOD = 10.0;
  bit core_running = 1'b1;
  bit fec_running = 1'b1;

  logic clk_core = 1'b0;
  logic clk_fec = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fec_n = 1'b0;
  logic presetn = 1'b0;

  logic [7:0] rx_valid = '0;
  logic [383:0] rx_data = '0;
  logic fec_valid;
  logic fec_sof;
  logic [383:0] fec_data;

  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  deframer dut (
    .clk_core  (clk_core),
    .clk_fec   (clk_fec),
    .pclk      (pclk),
    .scan_clk  (scan_clk),
    .rst_core_n(rst_core_n),
    .rst_fec_n (rst_fec_n),
    .presetn   (presetn),
    .rx_valid  (rx_valid),
    .rx_data   (rx_data),
    .fec_valid (fec_valid),
    .fec_sof   (fec_sof),
    .fec_data  (fec_data),
    .paddr     (paddr),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // run state
  string test_name;
  int errors = 0;
  int core_cycle = 0;
  int fec_cycle = 0;
  realtime last_core_edge = 0;
  realtime last_fec_edge = 0;

  function automatic void fail(string message);
    errors++;
    $error("%0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  // clock generators keep their long-run period exactly by scheduling each edge at an absolute time
  initial begin
    realtime edge_time;
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_period = period_ns;
    end
    edge_time = 0;
    forever begin
      edge_time += core_period / 2.0;
      #(edge_time - $realtime);
      if (core_running || clk_core) begin
        clk_core = ~clk_core;
      end
    end
  end

  initial begin
    realtime edge_time;
    edge_time = 0.3;
    #0.3;
    forever begin
      edge_time += fec_period / 2.0;
      #(edge_time - $realtime);
      if (fec_running || clk_fec) begin
        clk_fec = ~clk_fec;
      end
    end
  end

  initial begin
    #1.7;
    forever begin
      #(APB_PERIOD / 2.0);
      pclk = ~pclk;
    end
  end

  initial begin
    #2.9;
    forever begin
      #(SCAN_PERIOD / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  // transmitters

  frame_builder builder;
  deframer_model model;
  int transmit_position [LANES];
  int driven_position [LANES];
  bit lane_silent [LANES];
  bit common_stall = 1'b0;
  int stall_period = 0;
  realtime last_stall_time = -1.0e9;
  realtime fec_restart_time = -1.0e9;
  realtime fault_time = -1.0e9;

  // drive one cycle of symbols at the falling edge, captured at the next rising edge
  always @(negedge clk_core) begin
    bit stall;
    stall = common_stall || (stall_period > 0 && core_cycle % stall_period == 0);
    if (stall) begin
      last_stall_time = $realtime;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      driven_position[lane] = transmit_position[lane];
      if (stall) begin
        rx_valid[lane] = 1'b0;
      end else if (lane_silent[lane]) begin
        rx_valid[lane] = 1'b0;
        rx_data[48 * lane +: 48] = {$urandom, $urandom};
        transmit_position[lane] += SLOTS;
      end else begin
        rx_valid[lane] = 1'b1;
        for (int slot = 0; slot < SLOTS; slot++) begin
          rx_data[48 * lane + 12 * slot +: 12] = builder.symbol(lane, transmit_position[lane] + slot);
        end
        transmit_position[lane] += SLOTS;
      end
    end
    process_accesses();
  end

  // slot at which alignment symbol 31 arrives
  function automatic int lane_phase(int lane);
    return (ALIGNMENT_SYMBOLS - 1 - transmit_position[lane] % SLOTS + SLOTS) % SLOTS;
  endfunction

  function automatic int frame_index(int lane);
    return transmit_position[lane] % FRAME_SYMBOLS;
  endfunction

  // configuration as written and as landed in clk_core

  logic [7:0] lane_enable_register = '0;
  logic [LANES-1:0][2:0] queue_map_register = IDENTITY_MAP;
  logic [6:0] threshold_register [LANES];
  logic [14:0] seed_register [LANES];
  bit lane_enabled [LANES];
  realtime enable_time [LANES];
  int queue_source [LANES];
  int previous_source [LANES];
  realtime map_change_time = -1.0e9;
  realtime config_change_time = 0;
  realtime core_reset_time = 0;
  realtime fec_reset_time = 0;
  realtime clear_first [LANES];
  realtime clear_last [LANES];
  realtime merger_clear_first = 0;
  realtime merger_clear_last = 0;
  longint words_at_clear_first = 0;
  longint words_at_clear_last = 0;
  realtime word_times [$];
  bit check_stores = 1'b0;
  bit check_taking_part = 1'b1;

  // captured symbols, by lane, transmitted frame mod 4 and payload index

  realtime capture_time [LANES][4][PAYLOAD_SYMBOLS];
  int capture_cycle [LANES][4][PAYLOAD_SYMBOLS];
  int capture_frame [LANES][4][PAYLOAD_SYMBOLS];
  int stored_frame [LANES][4][PAYLOAD_SYMBOLS];
  int stored_by_instance [INSTANCES][4][PAYLOAD_SYMBOLS];

  typedef struct {
    int lane;
    int frame;
    int payload;
    int cycle;
  } pending_store_t;

  pending_store_t pending_stores[$];
  logic [7:0] expected_taking_part = '0;
  realtime expectation_change_time = 0;

  function automatic bit lane_mapped(int lane);
    for (int queue = 0; queue < LANES; queue++) begin
      if (queue_source[queue] == lane) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic realtime latest_change();
    realtime latest;
    latest = config_change_time;
    if (core_reset_time > latest) begin
      latest = core_reset_time;
    end
    if (fec_reset_time > latest) begin
      latest = fec_reset_time;
    end
    if (map_change_time > latest) begin
      latest = map_change_time;
    end
    if (model.renumber_time > latest) begin
      latest = model.renumber_time;
    end
    if (model.misframe_time > latest) begin
      latest = model.misframe_time;
    end
    if (fault_time > latest) begin
      latest = fault_time;
    end
    return latest;
  endfunction

  function automatic bit store_expected(int lane, realtime now);
    return check_stores && lane_enabled[lane] && lane_mapped(lane) && model.lanes[lane].writing &&
           now - latest_change() > SETTLE_NS;
  endfunction

  // record the symbols captured at this edge and feed the model
  always @(posedge clk_core) begin
    realtime now;
    int position;
    int frame;
    int index;
    int payload;
    logic [7:0] expected;
    now = $realtime;
    core_cycle++;
    last_core_edge = now;
    for (int lane = 0; lane < LANES; lane++) begin
      model.transmit_position[lane] = driven_position[lane];
    end
    model.step(now, rx_valid, rx_data);

    for (int lane = 0; lane < LANES; lane++) begin
      if (!rx_valid[lane]) begin
        continue;
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        position = driven_position[lane] + slot;
        frame = position / FRAME_SYMBOLS;
        index = position % FRAME_SYMBOLS;
        if (kind_of(index) != KIND_PAYLOAD) begin
          continue;
        end
        payload = payload_of(index);
        capture_time[lane][frame % 4][payload] = now;
        capture_cycle[lane][frame % 4][payload] = core_cycle;
        capture_frame[lane][frame % 4][payload] = frame;
        if (model.lanes[lane].kept[slot] && store_expected(lane, now)) begin
          pending_stores.push_back('{lane, frame, payload, core_cycle});
        end
      end
    end

    // check that every expected symbol is stored in time
    while (pending_stores.size() > 0 && core_cycle - pending_stores[0].cycle > WRITE_LATENCY_LIMIT) begin
      pending_store_t pending;
      pending = pending_stores.pop_front();
      if (stored_frame[pending.lane][pending.frame % 4][pending.payload] != pending.frame) begin
        fail($sformatf("lane %0d frame %0d payload %0d is not in a queue memory %0d cycles after its capture",
                       pending.lane, pending.frame, pending.payload, WRITE_LATENCY_LIMIT));
      end
    end

    // taking-part set that the merger should settle on
    for (int queue = 0; queue < LANES; queue++) begin
      expected[queue] = lane_enabled[queue_source[queue]] && model.lanes[queue_source[queue]].writing;
    end
    if (expected != expected_taking_part) begin
      expected_taking_part = expected;
      expectation_change_time = now;
    end
  end

  // transmitted frame of payload code c, from the frames captured lately
  function automatic bit resolve_code(int lane, int code, output int frame, output int payload);
    int current;
    payload = code % PAYLOAD_SYMBOLS;
    current = transmit_position[lane] / FRAME_SYMBOLS;
    for (int candidate = current; candidate >= current - 3 && candidate >= 0; candidate--) begin
      if ((candidate & 1) == code / PAYLOAD_SYMBOLS && capture_frame[lane][candidate % 4][payload] == candidate) begin
        frame = candidate;
        return 1'b1;
      end
    end
    frame = -1;
    return 1'b0;
  endfunction

  function automatic void advance(inout int frame, inout int payload, input int count);
    payload += count;
    while (payload >= PAYLOAD_SYMBOLS) begin
      payload -= PAYLOAD_SYMBOLS;
      frame++;
    end
    while (payload < 0) begin
      payload += PAYLOAD_SYMBOLS;
      frame--;
    end
  endfunction

  // position of slot 0 of a word whose given slots hold consecutive payload symbols of a lane,
  // the newest of them captured no more than the given number of clk_core cycles before now
  function automatic bit decode_word(int lane, logic [47:0] symbols, logic [3:0] slots, int freshness,
                                     output int frame, output int payload);
    int first;
    int last;
    int first_code;
    int code;
    int last_frame;
    int last_payload;
    first = -1;
    last = 0;
    first_code = 0;
    frame = -1;
    payload = -1;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!slots[slot]) begin
        continue;
      end
      code = payload_code(lane, symbols[12 * slot +: 12]);
      if (code < 0) begin
        return 1'b0;
      end
      if (first < 0) begin
        first = slot;
        first_code = code;
      end else if (code != (first_code + slot - first) % CODE_POSITIONS) begin
        return 1'b0;
      end
      last = slot;
    end
    if (first < 0 || !resolve_code(lane, first_code, frame, payload)) begin
      return 1'b0;
    end
    advance(frame, payload, -first);
    last_frame = frame;
    last_payload = payload;
    advance(last_frame, last_payload, last);
    if (last_frame < 0 || capture_frame[lane][last_frame % 4][last_payload] != last_frame ||
        core_cycle - capture_cycle[lane][last_frame % 4][last_payload] > freshness) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // tags that agree with a decoded word
  function automatic bit tags_agree(int lane, int frame, int payload, logic [63:0] data);
    int number;
    bit certain;
    if (data[57:52] != 6'(payload_block(payload)) || (data[58] && payload != 0)) begin
      return 1'b0;
    end
    number = model.frame_number(lane, frame, certain);
    if (number >= 0 && certain) begin
      return data[51:48] == 4'(number) && data[58] == (payload == 0 && number % MULTIFRAME_FRAMES == 0) &&
             ((number % MULTIFRAME_FRAMES) * PAYLOAD_SYMBOLS + payload) % SLOTS == 0;
    end
    return 1'b1;
  endfunction

  // queue memory accesses

  int bound_lane [INSTANCES];
  int next_address [INSTANCES];
  bit address_known [INSTANCES];
  bit pointer_restart [INSTANCES];
  int instance_pointer [INSTANCES];
  realtime instance_write_time [INSTANCES];
  logic [47:0] read_data [INSTANCES][8];
  int read_address [INSTANCES][8];
  realtime read_time [INSTANCES][8];
  int read_cycle [INSTANCES][8];
  int read_next [INSTANCES];
  int write_latency_maximum [SLOTS];
  int write_latency_count [SLOTS];
  int read_latency_maximum = 0;
  longint writes_checked = 0;
  bit reader_stopped = 1'b0;
  int stop_last_whole [INSTANCES];
  longint garbage_writes = 0;

  function automatic void process_accesses();
    memory_monitor_pkg::memory_access_t access;
    while (memory_monitor_pkg::accesses.size() > 0) begin
      access = memory_monitor_pkg::accesses.pop_front();
      if (access.memory >= INSTANCES) begin
        fail("more queue memories than the bench tracks");
        continue;
      end
      if (access.write) begin
        check_write(access);
      end else begin
        read_data[access.memory][read_next[access.memory]] = access.data[47:0];
        read_address[access.memory][read_next[access.memory]] = int'(access.address);
        read_time[access.memory][read_next[access.memory]] = access.time_ns;
        read_cycle[access.memory][read_next[access.memory]] =
          fec_cycle - int'((last_fec_edge - access.time_ns) / fec_period);
        read_next[access.memory] = (read_next[access.memory] + 1) % 8;
      end
    end
  endfunction

  function automatic void check_write(memory_monitor_pkg::memory_access_t access);
    int memory;
    logic [3:0] slots;
    bit found;
    int lane;
    int frame;
    int payload;
    int symbol_frame;
    int symbol_payload;
    int number;
    bit certain;
    int cycles;
    int phase;
    int write_cycle;
    bit misframed;
    memory = access.memory;
    if (!core_reset_seen) begin
      return;
    end
    write_cycle = core_cycle - int'((last_core_edge - access.time_ns) / core_period);
    writes_checked++;

    // mask: whole symbols with their parity, tags always
    slots = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (access.mask[12 * slot +: 12] == 12'hfff && access.mask[59 + slot]) begin
        slots[slot] = 1'b1;
      end else if (access.mask[12 * slot +: 12] != 12'h000 || access.mask[59 + slot]) begin
        fail($sformatf("memory %0d address %0d: mask %h splits a symbol from its parity", memory, access.address,
                       access.mask));
      end
    end
    if (access.mask[58:48] != 11'h7ff || !access.mask[63]) begin
      fail($sformatf("memory %0d address %0d: mask %h leaves tags unwritten", memory, access.address, access.mask));
    end
    if (slots == 4'h0) begin
      fail($sformatf("memory %0d address %0d: write with no symbol", memory, access.address));
      return;
    end

    // write address: the residue goes to the current address, a whole word moves the pointer
    if (address_known[memory] && access.address != next_address[memory] &&
        !(pointer_restart[memory] && access.address == 0)) begin
      fail($sformatf("memory %0d: write at address %0d, expected %0d", memory, access.address,
                     next_address[memory]));
    end
    // a write at address 0 that does not continue the old pointer is the restart after a reset
    if (pointer_restart[memory] && access.address == 0 && (next_address[memory] != 0 || !address_known[memory])) begin
      instance_pointer[memory] = 0;
      pointer_restart[memory] = 1'b0;
    end
    // after a renumber every queue starts again with a multiframe start
    if (access.time_ns > model.renumber_time + 12 * core_period &&
        instance_write_time[memory] < model.renumber_time + 12 * core_period && !access.data[58]) begin
      fail($sformatf("memory %0d address %0d: first write after a renumber is no multiframe start", memory,
                     access.address));
    end

    address_known[memory] = 1'b1;
    next_address[memory] = access.address;
    if (slots == 4'hf) begin
      next_address[memory] = (access.address + 1) % 128;
      instance_pointer[memory] = (instance_pointer[memory] + 1) % 256;
    end
    instance_write_time[memory] = access.time_ns;
    if (reader_stopped && slots == 4'hf) begin
      stop_last_whole[memory] = access.address;
    end

    // whose symbols: the bound lane first, then any lane whose payload and tags agree, then any lane
    found = 1'b0;
    for (int pass = 0; pass < 2 && !found; pass++) begin
      for (int candidate = -1; candidate < LANES && !found; candidate++) begin
        lane = candidate < 0 ? bound_lane[memory] : candidate;
        if (lane < 0 || (candidate >= 0 && lane == bound_lane[memory])) begin
          continue;
        end
        found = decode_word(lane, access.data[47:0], slots, 20, frame, payload) &&
                (pass == 1 || tags_agree(lane, frame, payload, access.data));
      end
    end
    if (!found) begin
      garbage_writes++;
      if (!model.any_misframed(access.time_ns, 500.0)) begin
        fail($sformatf("memory %0d address %0d: data %h mask %h is not fresh payload of any lane", memory,
                       access.address, access.data, access.mask));
      end
      return;
    end
    if (slots == 4'hf) begin
      bound_lane[memory] = lane;
    end

    // tags and parity, unless the lane follows a frame position that it has lost
    misframed = access.time_ns - model.lanes[lane].misframe_time < 500.0;
    if (!misframed && access.data[57:52] != 6'(payload_block(payload))) begin
      fail($sformatf("memory %0d address %0d: block tag %0d, lane %0d payload %0d is in block %0d", memory,
                     access.address, access.data[57:52], lane, payload, payload_block(payload)));
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!misframed && slots[slot] && access.data[59 + slot] != ^access.data[12 * slot +: 12]) begin
        fail($sformatf("memory %0d address %0d: parity of symbol %0d is wrong", memory, access.address, slot));
      end
    end
    if (!misframed && access.data[63] != ^access.data[58:48]) begin
      fail($sformatf("memory %0d address %0d: tag parity is wrong", memory, access.address));
    end
    number = model.frame_number(lane, frame, certain);
    if (!misframed && number >= 0 && certain) begin
      if (slots == 4'hf && access.data != queue_word(payload_symbols(lane, frame, payload), number,
                                                     payload_block(payload),
                                                     payload == 0 && number % MULTIFRAME_FRAMES == 0)) begin
        fail($sformatf("memory %0d address %0d: word %h differs from the model's packing of lane %0d", memory,
                       access.address, access.data, lane));
      end
      if (access.data[51:48] != 4'(number)) begin
        fail($sformatf("memory %0d address %0d: frame tag %0d, lane %0d frame %0d is global frame %0d", memory,
                       access.address, access.data[51:48], lane, frame, number));
      end
      if (access.data[58] != (payload == 0 && number % MULTIFRAME_FRAMES == 0)) begin
        fail($sformatf("memory %0d address %0d: start bit %0d for lane %0d frame %0d payload %0d", memory,
                       access.address, access.data[58], lane, number, payload));
      end
      if (((number % MULTIFRAME_FRAMES) * PAYLOAD_SYMBOLS + payload) % SLOTS != 0) begin
        fail($sformatf("memory %0d address %0d: word starts at payload %0d of frame %0d, off the multiframe grid",
                       memory, access.address, payload, number));
      end
    end else if (!misframed && access.data[58] && payload != 0) begin
      fail($sformatf("memory %0d address %0d: start bit on payload %0d", memory, access.address, payload));
    end

    // capture to write latency, counted for the first write of each symbol into this memory
    phase = lane_phase(lane);
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!slots[slot]) begin
        continue;
      end
      symbol_frame = frame;
      symbol_payload = payload;
      advance(symbol_frame, symbol_payload, slot);
      stored_frame[lane][symbol_frame % 4][symbol_payload] = symbol_frame;
      if (stored_by_instance[memory][symbol_frame % 4][symbol_payload] == symbol_frame) begin
        continue;
      end
      stored_by_instance[memory][symbol_frame % 4][symbol_payload] = symbol_frame;
      cycles = write_cycle - capture_cycle[lane][symbol_frame % 4][symbol_payload];
      write_latency_count[phase]++;
      if (cycles > write_latency_maximum[phase]) begin
        write_latency_maximum[phase] = cycles;
      end
      if (cycles > WRITE_LATENCY_LIMIT) begin
        fail($sformatf("lane %0d frame %0d payload %0d reached memory %0d after %0d clk_core cycles", lane,
                       symbol_frame, symbol_payload, memory, cycles));
      end
    end
  endfunction

  // clk_fec cycle of the most recent read of a word, or -1
  function automatic int last_read_of(logic [47:0] data, realtime latest_time);
    realtime latest;
    int cycle;
    latest = -1.0;
    cycle = -1;
    for (int memory = 0; memory < INSTANCES; memory++) begin
      for (int entry = 0; entry < 8; entry++) begin
        if (read_data[memory][entry] == data && read_time[memory][entry] <= latest_time &&
            read_time[memory][entry] > latest) begin
          latest = read_time[memory][entry];
          cycle = read_cycle[memory][entry];
        end
      end
    end
    return cycle;
  endfunction

  // output words

  bit segment_open = 1'b0;
  int segment_frame = 0;
  logic [7:0] segment_lanes = '0;
  int segments = 0;
  int last_frame = 0;
  int last_payload = 0;
  longint words_delivered = 0;
  int injected_deliveries = 0;
  int forbidden_frame = -1;
  int forbidden_payload = -1;
  longint symbols_delivered = 0;
  int idle_fec_cycles = 0;
  int sof_count = 0;
  logic [7:0] sof_lanes = '0;
  realtime sof_time [$];
  longint sof_symbols [$];

  function automatic bit source_allowed(int queue, int lane, realtime now);
    if (queue_source[queue] == lane) begin
      return 1'b1;
    end
    return previous_source[queue] == lane && now - map_change_time < 500.0;
  endfunction

  // A word captured before clk_core stopped can still be in the write pipeline, and is stored once the clock runs.
  realtime core_stop_time = -1.0e9;
  realtime core_restart_time = -1.0e9;

  function automatic realtime stopped_core_time(realtime capture);
    return (capture < core_stop_time && core_restart_time > core_stop_time) ? core_restart_time - core_stop_time : 0.0;
  endfunction

  function automatic void check_output(realtime edge_time);
    logic [7:0] taking_part;
    bit first;
    bit decoded;
    int source;
    int frame;
    int payload;
    int word_frame;
    int word_payload;
    int expected_frame;
    int expected_payload;
    bit continuing;
    bit expected_sof;
    int read_edge;
    int cycles;
    int sources [LANES];
    logic [LANES-1:0][47:0] words;
    logic [LANES-1:0][47:0] injected;
    source = 0;
    injected = '0;
    for (int queue = 0; queue < LANES; queue++) begin
      sources[queue] = 0;
    end

    if (fec_sof && !fec_valid) begin
      fail("fec_sof without fec_valid");
    end
    if (edge_time - last_stall_time < 50.0 || edge_time - fec_restart_time < 50.0) begin
      idle_fec_cycles = 0;
    end
    if (!fec_valid) begin
      idle_fec_cycles++;
      if (check_taking_part && expected_taking_part != 0 && edge_time - latest_change() > SETTLE_NS &&
          edge_time - expectation_change_time > SETTLE_NS && idle_fec_cycles == 200) begin
        fail($sformatf("no output word for 200 clk_fec cycles while queues %b should deliver", expected_taking_part));
      end
      return;
    end
    idle_fec_cycles = 0;

    // each taking-part lane carries four consecutive payload symbols of its subcarrier
    taking_part = '0;
    first = 1'b1;
    word_frame = 0;
    word_payload = 0;
    for (int queue = 0; queue < LANES; queue++) begin
      logic [47:0] data;
      data = fec_data[48 * queue +: 48];
      if (data == 48'd0) begin
        continue;
      end
      taking_part[queue] = 1'b1;
      decoded = 1'b0;
      for (int lane = 0; lane < LANES && !decoded; lane++) begin
        if (source_allowed(queue, lane, edge_time)) begin
          decoded = decode_word(lane, data, 4'hf, 1 << 30, frame, payload);
          source = lane;
        end
      end
      sources[queue] = source;

      // a word stored with an injected fault arrives with it
      if (!decoded) begin
        foreach (memory_monitor_pkg::corrupted_words[entry]) begin
          logic [47:0] flipped;
          flipped = memory_monitor_pkg::corrupted_words[entry][47:0] ^ memory_monitor_pkg::corrupt_bits[47:0];
          if (!decoded && memory_monitor_pkg::corrupted_words[entry][47:0] == data) begin
            for (int lane = 0; lane < LANES && !decoded; lane++) begin
              if (source_allowed(queue, lane, edge_time)) begin
                decoded = decode_word(lane, flipped, 4'hf, 1 << 30, frame, payload);
                source = lane;
              end
            end
            if (decoded) begin
              injected[queue] = memory_monitor_pkg::corrupt_bits[47:0];
              sources[queue] = source;
              injected_deliveries++;
              note($sformatf("output lane %0d delivers the word with the injected fault", queue));
            end
          end
        end
      end
      if (!decoded) begin
        fail($sformatf("output lane %0d carries %h, not four consecutive payload symbols of subcarrier %0d", queue,
                       data, queue_source[queue]));
        continue;
      end
      if (first) begin
        word_frame = frame;
        word_payload = payload;
        first = 1'b0;
      end else if (frame != word_frame || payload != word_payload) begin
        fail($sformatf("output lane %0d carries frame %0d payload %0d beside frame %0d payload %0d", queue, frame,
                       payload, word_frame, word_payload));
      end
      if (edge_time - capture_time[source][frame % 4][payload] - stopped_core_time(capture_time[source][frame % 4][payload])
          > MAXIMUM_AGE_NS && edge_time - fec_restart_time > 2 * MULTIFRAME_NS) begin
        fail($sformatf("output lane %0d delivers a word captured at %0.1f ns", queue,
                       capture_time[source][frame % 4][payload]));
      end
      if (capture_time[source][frame % 4][payload] < enable_time[source]) begin
        fail($sformatf("output lane %0d delivers a word of subcarrier %0d captured before it was enabled", queue,
                       source));
      end

      // read to pin latency
      read_edge = last_read_of(data, edge_time);
      if (read_edge < 0) begin
        fail($sformatf("output lane %0d word %h was not read from a queue memory lately", queue, data));
      end else begin
        cycles = fec_cycle - read_edge;
        if (cycles > read_latency_maximum) begin
          read_latency_maximum = cycles;
        end
        if (cycles > READ_LATENCY_LIMIT) begin
          fail($sformatf("output lane %0d word read %0d clk_fec cycles before the output register", queue, cycles));
        end
      end
    end
    if (taking_part == '0) begin
      fail("fec_valid with every lane zero");
      return;
    end

    if (word_frame == forbidden_frame && word_payload == forbidden_payload) begin
      fail($sformatf("word at frame %0d payload %0d is delivered although its tags differ", word_frame, word_payload));
    end

    // sequence: words follow each other inside a run of the merger, which starts at a multiframe start
    expected_frame = last_frame;
    expected_payload = last_payload;
    advance(expected_frame, expected_payload, SLOTS);
    continuing = segment_open && word_frame == expected_frame && word_payload == expected_payload &&
                 taking_part == segment_lanes;
    if (continuing && fec_sof && (word_frame - segment_frame) % MULTIFRAME_FRAMES != 0) begin
      continuing = 1'b0;
      if (edge_time - model.renumber_time > 3 * MULTIFRAME_NS) begin
        fail($sformatf("start of multiframe at frame %0d inside a run that started at frame %0d", word_frame,
                       segment_frame));
      end
    end
    if (continuing) begin
      expected_sof = word_payload == 0 && (word_frame - segment_frame) % MULTIFRAME_FRAMES == 0;
      if (fec_sof != expected_sof) begin
        fail($sformatf("fec_sof %0d at frame %0d payload %0d, expected %0d", fec_sof, word_frame, word_payload,
                       expected_sof));
      end
    end else begin
      if (!fec_sof || word_payload != 0) begin
        fail($sformatf("word at frame %0d payload %0d does not follow frame %0d payload %0d and is no multiframe start",
                       word_frame, word_payload, last_frame, last_payload));
      end
      if (segment_open && (word_frame < last_frame || (word_frame == last_frame && word_payload <= last_payload))) begin
        fail($sformatf("frame %0d delivered again after frame %0d payload %0d", word_frame, last_frame, last_payload));
      end
      segment_open = 1'b1;
      segment_frame = word_frame;
      segment_lanes = taking_part;
      segments++;
      note($sformatf("run %0d starts at frame %0d with queues %b", segments, word_frame, taking_part));
    end
    last_frame = word_frame;
    last_payload = word_payload;

    // set of queues once settled
    if (check_taking_part && edge_time - latest_change() > SETTLE_NS &&
        edge_time - expectation_change_time > SETTLE_NS && taking_part != expected_taking_part) begin
      fail($sformatf("queues %b take part, expected %b", taking_part, expected_taking_part));
    end

    words_delivered++;
    symbols_delivered += SLOTS * $countones(taking_part);
    if (fec_sof) begin
      sof_count++;
      sof_lanes = taking_part;
      sof_time.push_back(edge_time);
      sof_symbols.push_back(symbols_delivered - SLOTS * $countones(taking_part));
    end

    // the model builds the same word from the payload it knows
    for (int queue = 0; queue < LANES; queue++) begin
      words[queue] = taking_part[queue] ? payload_symbols(sources[queue], word_frame, word_payload) ^ injected[queue] : 48'd0;
    end
    if (output_word(words, taking_part) != fec_data) begin
      fail($sformatf("output word at frame %0d payload %0d differs from the model", word_frame, word_payload));
    end
  endfunction

  int fec_reset_edges = 0;
  int core_reset_edges = 0;
  bit fec_reset_seen = 1'b0;
  bit core_reset_seen = 1'b0;

  // judge no output of a domain before its reset has acted
  // A queue memory still stores at the third core edge, from the write register's value before reset, so memory
  // writes are judged from the fourth.
  always @(posedge clk_core) begin
    core_reset_edges = rst_core_n ? 0 : core_reset_edges + 1;
    if (core_reset_edges >= 4) begin
      core_reset_seen = 1'b1;
    end
  end

  always @(posedge clk_fec) begin
    fec_cycle++;
    last_fec_edge = $realtime;
    fec_reset_edges = rst_fec_n ? 0 : fec_reset_edges + 1;
    if (fec_reset_edges >= 3) begin
      fec_reset_seen = 1'b1;
    end
  end

  always @(negedge clk_fec) begin
    if (!core_running) begin
      last_stall_time = $realtime;
    end
    process_accesses();
    if (fec_reset_seen) begin
      if (fec_reset_edges >= 3 && (fec_valid || fec_sof)) begin
        fail("fec_valid while rst_fec_n is asserted");
      end
      check_output(last_fec_edge);
    end
  end

  // APB3 master

  realtime access_start;
  realtime access_end;
  int access_waits;

  // an access starts at the next falling edge of pclk, or at once when called at one
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_value, output bit error, input bit at_once = 1'b0);
    if (!at_once) begin
      @(negedge pclk);
    end
    access_start = $realtime;
    if (write && (address[11:2] == LANE_ENABLE[11:2] || address[11:2] == QUEUE_MAP[11:2])) begin
      config_change_time = $realtime;
    end
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : $urandom;
    @(negedge pclk);
    penable = 1'b1;
    access_waits = 0;
    forever begin
      @(posedge pclk);
      if (pready) begin
        break;
      end
      access_waits++;
      if (access_waits > 4 * APB_TIMEOUT_CYCLES) begin
        $fatal(1, "APB access to %h never completes", address);
      end
    end
    read_value = prdata;
    error = pslverr;
    access_end = $realtime;
    if (error && prdata != 32'd0) begin
      fail($sformatf("access to %h ends with pslverr and prdata %h", address, prdata));
    end
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_access(1'b1, address, data, unused, error);
    if (error) begin
      fail($sformatf("write of %h to %h ends with pslverr", data, address));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, 32'd0, data, error);
    if (error) begin
      fail($sformatf("read of %h ends with pslverr", address));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;
    apb_read(address, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, value, expected, mask));
    end
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address);
    logic [31:0] value;
    bit error;
    apb_access(write, address, 32'hffff_ffff, value, error);
    if (!error) begin
      fail($sformatf("access to %h (write %0d) ends without pslverr", address, write));
    end
    if (access_waits != 0) begin
      fail($sformatf("access to %h (write %0d) waits %0d cycles for its error", address, write, access_waits));
    end
  endtask

  // waiting

  task automatic wait_ns(input realtime duration);
    #(duration);
  endtask

  task automatic wait_core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_apb_cycles(input int count);
    repeat (count) @(posedge pclk);
  endtask

  // Configuration that may start a lane hunting lands only when every live transmitter is
  // past its alignment word and far from the next, so that the model locks on the same frame.
  function automatic bit quiet(int last_index);
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lane_silent[lane] && (frame_index(lane) < 96 || frame_index(lane) > last_index)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_quiet_window(input int last_index = 900);
    do begin
      @(posedge clk_core);
    end while (!quiet(last_index));
  endtask

  // wait for a multiframe start delivered by the given queues
  task automatic wait_for_start(input logic [7:0] lanes, input realtime timeout, input string what,
                                input bit exact = 1'b1);
    int start;
    realtime deadline;
    start = sof_count;
    deadline = $realtime + timeout;
    while (!(sof_count > start && (sof_lanes == lanes || (!exact && (sof_lanes & lanes) == lanes)))) begin
      @(negedge clk_fec or negedge clk_core);
      if ($realtime > deadline) begin
        fail($sformatf("%s: no multiframe start from queues %b within %0.0f ns", what, lanes, timeout));
        return;
      end
    end
    note($sformatf("%s: multiframe start from queues %b", what, lanes));
  endtask

  // wait for count more multiframe starts in the same run of the merger
  task automatic wait_multiframes(input int count, input string what);
    int start;
    int run;
    start = sof_count;
    run = segments;
    while (sof_count < start + count) begin
      @(negedge clk_fec or negedge clk_core);
      if (sof_time.size() > 0 && $realtime - sof_time[sof_time.size() - 1] > MULTIFRAME_NS + 600.0) begin
        fail($sformatf("%s: multiframe start overdue", what));
        return;
      end
    end
    if (segments != run) begin
      fail($sformatf("%s: the merger realigned %0d times", what, segments - run));
    end
  endtask

  // configuration

  task automatic read_status(output logic [31:0] value);
    apb_read(STATUS, value);
  endtask

  // wait until the core holds the last configuration, then let the model take it
  task automatic await_core_configuration(input string what);
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      read_status(value);
      polls++;
      if (polls > 200) begin
        fail($sformatf("%s: core configuration never lands (STATUS %h)", what, value));
        return;
      end
    end while (!value[STATUS_CORE_READY] || value[STATUS_CORE_PENDING]);
    apply_core_configuration();
  endtask

  function automatic void apply_core_configuration();
    realtime now;
    now = $realtime;
    for (int lane = 0; lane < LANES; lane++) begin
      model.lanes[lane].threshold = int'(threshold_register[lane]);
      model.lanes[lane].set_seed(seed_register[lane]);
      if (lane_enable_register[lane] && !lane_enabled[lane]) begin
        enable_time[lane] = now;
      end
      model.set_enable(lane, lane_enable_register[lane], now);
      lane_enabled[lane] = lane_enable_register[lane];
    end
    for (int queue = 0; queue < LANES; queue++) begin
      if (queue_source[queue] != int'(queue_map_register[queue])) begin
        previous_source[queue] = queue_source[queue];
        map_change_time = now;
      end
      queue_source[queue] = int'(queue_map_register[queue]);
    end
    config_change_time = now;
  endfunction

  // The core takes a configuration 10 to 15 ns after the write ends; the model takes it at 15 ns.
  task automatic write_configuration(input logic [11:0] address, input logic [31:0] data);
    apb_write(address, data);
    wait_ns(15.0);
    apply_core_configuration();
  endtask

  task automatic set_lane_enable(input logic [7:0] value, input string what);
    wait_quiet_window();
    lane_enable_register = value;
    write_configuration(LANE_ENABLE, {24'd0, value});
    await_core_configuration(what);
    note($sformatf("%s: lanes %b enabled", what, value));
  endtask

  task automatic set_queue_map(input logic [23:0] value, input string what);
    wait_quiet_window();
    queue_map_register = value;
    write_configuration(QUEUE_MAP, {8'd0, value});
    await_core_configuration(what);
    note($sformatf("%s: queue map %h", what, value));
  endtask

  task automatic set_threshold(input int lane, input int value);
    wait_quiet_window();
    threshold_register[lane] = 7'(value);
    write_configuration(THRESHOLD + 12'(4 * lane), value);
    await_core_configuration("threshold");
  endtask

  task automatic set_seed(input int lane, input logic [14:0] value);
    wait_quiet_window();
    seed_register[lane] = value;
    write_configuration(PRBS_SEED + 12'(4 * lane), {17'd0, value});
    await_core_configuration("seed");
  endtask

  task automatic clear_lane_counters(input logic [7:0] lanes);
    realtime first;
    first = $realtime;
    apb_write(CLEAR, {24'd0, lanes});
    await_core_configuration("clear");
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane]) begin
        clear_first[lane] = first;
        clear_last[lane] = $realtime;
      end
    end
  endtask

  task automatic clear_merger();
    logic [31:0] value;
    int polls;
    merger_clear_first = $realtime;
    apb_write(CLEAR, 32'h200);
    polls = 0;
    do begin
      read_status(value);
      polls++;
      if (polls > 200) begin
        fail("merger clear never lands");
        break;
      end
    end while (value[STATUS_FEC_PENDING]);
    merger_clear_last = $realtime;
    words_at_clear_first = words_before(merger_clear_first);
    words_at_clear_last = words_delivered;
  endtask


  function automatic longint words_before(realtime time_ns);
    longint count;
    count = words_delivered;
    for (int entry = word_times.size() - 1; entry >= 0 && word_times[entry] > time_ns; entry--) begin
      count--;
    end
    return count;
  endfunction

  always @(negedge clk_fec) begin
    if (fec_reset_seen && fec_valid) begin
      word_times.push_back(last_fec_edge);
      if (word_times.size() > 4096) begin
        void'(word_times.pop_front());
      end
    end
  end

  // set transmitter offsets in symbols; lanes must be disabled
  task automatic set_offsets(input int offsets [LANES]);
    int base;
    base = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (transmit_position[lane] > base) begin
        base = transmit_position[lane];
      end
    end
    base = (base / FRAME_SYMBOLS + 2) * FRAME_SYMBOLS + 1024;
    @(negedge clk_core);
    for (int lane = 0; lane < LANES; lane++) begin
      transmit_position[lane] = base - offsets[lane];
    end
  endtask

  // resets

  task automatic mark_pointer_restart();
    for (int memory = 0; memory < INSTANCES; memory++) begin
      pointer_restart[memory] = 1'b1;
    end
  endtask

  task automatic core_reset_pulse();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    core_reset_time = $realtime;
    model.core_reset($realtime);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_enabled[lane] = 1'b0;
      clear_first[lane] = $realtime;
    end
    mark_pointer_restart();
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      clear_last[lane] = $realtime + 10 * core_period;
    end
  endtask

  task automatic fec_reset_pulse();
    @(negedge clk_fec);
    rst_fec_n = 1'b0;
    fec_reset_time = $realtime;
    mark_pointer_restart();
    merger_clear_first = $realtime;
    repeat (FEC_RESET_CYCLES) @(posedge clk_fec);
    @(negedge clk_fec);
    rst_fec_n = 1'b1;
    merger_clear_last = $realtime;
    words_at_clear_first = words_delivered;
    words_at_clear_last = words_delivered;
  endtask

  task automatic apb_reset_pulse();
    @(negedge pclk);
    presetn = 1'b0;
    config_change_time = $realtime;
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    lane_enable_register = '0;
    queue_map_register = IDENTITY_MAP;
    for (int lane = 0; lane < LANES; lane++) begin
      threshold_register[lane] = 7'd8;
      seed_register[lane] = 15'h7fff;
    end
  endtask

  // every domain at its minimum reset length, all together
  task automatic reset_all();
    fork
      core_reset_pulse();
      fec_reset_pulse();
      apb_reset_pulse();
    join
  endtask

  // status checks against the model

  // the model's view is stable when nothing changed for a while before the access
  function automatic bit stable(realtime change, realtime first);
    return change < first - 40 * core_period;
  endfunction

  task automatic check_lane_status(input int lane);
    logic [31:0] value;
    lane_model expected;
    expected = model.lanes[lane];
    apb_read(LANE_STATUS + 12'(16 * lane), value);
    if (!stable(expected.change_time, access_start) || !stable(model.anchor_change_time, access_start) ||
        expected.change_time > access_start - 40 * core_period) begin
      note($sformatf("LANE_STATUS[%0d] reads %h while the lane changes", lane, value));
      return;
    end
    if (value[1:0] != 2'(expected.state) || value[2] != expected.writing ||
        value[15:12] != 4'(expected.miss_count) || value[8] != (model.anchor == lane) ||
        (expected.state != HUNT && value[5:4] != 2'(expected.phase))) begin
      fail($sformatf("LANE_STATUS[%0d] reads %h, model: state %0d writing %0d phase %0d anchor %0d misses %0d", lane,
                     value, expected.state, expected.writing, expected.phase, model.anchor == lane,
                     expected.miss_count));
    end
  endtask

  task automatic check_lane_counters(input int lane);
    logic [31:0] value;
    longint minimum;
    longint maximum;
    realtime lag;
    lag = 16 * core_period;

    apb_read(FRAME_COUNT + 12'(16 * lane), value);
    model.counter_range(model.lanes[lane].frame_events, clear_first[lane], clear_last[lane], access_start, access_end,
                        lag, minimum, maximum);
    if (value < minimum || value > maximum) begin
      fail($sformatf("FRAME_COUNT[%0d] reads %0d, model %0d to %0d", lane, value, minimum, maximum));
    end

    apb_read(BLOCK_COUNT + 12'(16 * lane), value);
    model.counter_range(model.lanes[lane].block_events, clear_first[lane], clear_last[lane], access_start, access_end,
                        lag, minimum, maximum);
    if (value < minimum || value > maximum) begin
      fail($sformatf("BLOCK_COUNT[%0d] reads %0d, model %0d to %0d", lane, value, minimum, maximum));
    end

    apb_read(PILOT_ERROR_COUNT + 12'(16 * lane), value);
    model.counter_range(model.lanes[lane].pilot_error_events, clear_first[lane], clear_last[lane], access_start,
                        access_end, lag, minimum, maximum);
    if (value < minimum || value > maximum) begin
      fail($sformatf("PILOT_ERROR_COUNT[%0d] reads %0d, model %0d to %0d", lane, value, minimum, maximum));
    end
  endtask

  task automatic check_reference();
    logic [31:0] value;
    bit frame_ok;
    apb_read(REFERENCE, value);
    if (!stable(model.anchor_change_time, access_start)) begin
      return;
    end
    frame_ok = value[7:4] == 4'(model.reference_frame) ||
               (model.reference_change_time > access_start - 40 * core_period &&
                value[7:4] == 4'(model.reference_frame - 1));
    if (value[3] != (model.anchor >= 0) || (model.anchor >= 0 && (value[2:0] != 3'(model.anchor) || !frame_ok))) begin
      fail($sformatf("REFERENCE reads %h, model anchor %0d frame %0d", value, model.anchor, model.reference_frame));
    end
  endtask

  task automatic check_word_count();
    logic [31:0] value;
    longint minimum;
    longint maximum;
    apb_read(WORD_COUNT, value);
    repeat (6) @(negedge clk_fec);
    minimum = words_before(access_start - 4 * fec_period) - words_at_clear_last;
    maximum = words_before(access_end + 4 * fec_period) - words_at_clear_first;
    if (minimum < 0) begin
      minimum = 0;
    end
    if (value < minimum || value > maximum) begin
      fail($sformatf("WORD_COUNT reads %0d, expected %0d to %0d", value, minimum, maximum));
    end
  endtask

  // queues active and merger running with the expected set
  task automatic check_steady_status(input logic [7:0] queues, input string what);
    expect_register(QUEUE_STATUS, {16'd0, 8'd0, queues}, 32'hffff);
    expect_register(MERGER_STATUS, {14'd0, 2'b00, queues, 6'd0, 2'(MERGER_RUN)}, 32'h3ff03);
    expect_register(PARITY_ERROR_COUNT, 32'd0, 32'hffff_ffff);
    note($sformatf("%s: status agrees with queues %b", what, queues));
  endtask

  // common start: every reset at its minimum length, then configuration

  task automatic start_up(input int offsets [LANES]);
    for (int lane = 0; lane < LANES; lane++) begin
      transmit_position[lane] = 3 * FRAME_SYMBOLS + 600 - offsets[lane];
    end
    reset_all();
    note("resets released");
    await_core_configuration("start");
  endtask

  task automatic report_latency();
    for (int phase = 0; phase < SLOTS; phase++) begin
      note($sformatf("phase %0d: %0d symbols, capture to memory at most %0d clk_core cycles", phase,
                     write_latency_count[phase], write_latency_maximum[phase]));
    end
    note($sformatf("memory read to output register at most %0d clk_fec cycles", read_latency_maximum));
  endtask

  task automatic expect_all_phases();
    for (int phase = 0; phase < SLOTS; phase++) begin
      if (write_latency_count[phase] == 0) begin
        fail($sformatf("no payload symbol of phase %0d reached a queue memory", phase));
      end
    end
  endtask

  // test helpers

  function automatic void random_offsets(output int offsets [LANES]);
    int rotation;
    rotation = $urandom_range(0, 3);
    for (int lane = 0; lane < LANES; lane++) begin
      offsets[lane] = 4 * $urandom_range(0, 39) + (lane + rotation) % SLOTS;
    end
  endfunction

  task automatic wait_locked(input logic [7:0] lanes, input realtime timeout, input string what);
    realtime deadline;
    bit locked;
    deadline = $realtime + timeout;
    do begin
      @(posedge clk_core);
      locked = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lanes[lane] && model.lanes[lane].state != LOCKED) begin
          locked = 1'b0;
        end
      end
      if ($realtime > deadline) begin
        fail($sformatf("%s: lanes %b not locked within %0.0f ns", what, lanes, timeout));
        return;
      end
    end while (!locked);
    note($sformatf("%s: lanes %b locked", what, lanes));
  endtask

  task automatic wait_frame_index(input int lane, input int index);
    do begin
      @(posedge clk_core);
    end while (frame_index(lane) < index || frame_index(lane) >= index + 64);
  endtask

  task automatic wait_anchor_change(input int from, input realtime timeout, input string what);
    realtime deadline;
    deadline = $realtime + timeout;
    while (model.anchor == from) begin
      @(posedge clk_core);
      if ($realtime > deadline) begin
        fail($sformatf("%s: lane %0d is still the anchor after %0.0f ns", what, from, timeout));
        return;
      end
    end
    note($sformatf("%s: anchor moves from lane %0d to lane %0d", what, from, model.anchor));
  endtask

  // a pclk-local register answers in the first access cycle
  task automatic expect_local(input logic [11:0] address, input logic [31:0] expected);
    expect_register(address, expected, 32'hffff_ffff);
    if (access_waits != 0) begin
      fail($sformatf("register %h waits %0d cycles", address, access_waits));
    end
  endtask

  // wait states of a snapshot read, started at once after the access before it or after one idle cycle
  task automatic expect_snapshot_waits(input logic [11:0] address, input int expected, input string what,
                                       input bit at_once = 1'b1);
    logic [31:0] value;
    bit error;
    apb_access(1'b0, address, 32'd0, value, error, at_once);
    if (error || access_waits != expected) begin
      fail($sformatf("%s: read of %h ends with pslverr %0d after %0d wait states, expected %0d", what, address, error,
                     access_waits, expected));
    end
  endtask

  task automatic expect_snapshots_zero();
    for (int lane = 0; lane < LANES; lane++) begin
      expect_register(LANE_STATUS + 12'(16 * lane), 32'd0, 32'hffff_ffff);
      expect_register(FRAME_COUNT + 12'(16 * lane), 32'd0, 32'hffff_ffff);
      expect_register(BLOCK_COUNT + 12'(16 * lane), 32'd0, 32'hffff_ffff);
      expect_register(PILOT_ERROR_COUNT + 12'(16 * lane), 32'd0, 32'hffff_ffff);
    end
    expect_register(QUEUE_STATUS, 32'd0, 32'hffff_ffff);
    expect_register(REFERENCE, 32'd0, 32'hffff_ffff);
    expect_register(MERGER_STATUS, 32'd0, 32'hffff_ffff);
    expect_register(PARITY_ERROR_COUNT, 32'd0, 32'hffff_ffff);
    expect_register(ALIGN_COUNT, 32'd0, 32'hffff_ffff);
    expect_register(WORD_COUNT, 32'd0, 32'hffff_ffff);
  endtask

  task automatic expect_configuration_reset();
    expect_local(ID, ID_VALUE);
    expect_local(LANE_ENABLE, 32'd0);
    expect_local(QUEUE_MAP, {8'd0, IDENTITY_MAP});
    for (int lane = 0; lane < LANES; lane++) begin
      expect_local(THRESHOLD + 12'(4 * lane), 32'd8);
      expect_local(PRBS_SEED + 12'(4 * lane), 32'h7fff);
    end
  endtask

  // overflow bits of QUEUE_STATUS
  task automatic expect_overflow(input logic [7:0] expected, input string what);
    logic [31:0] value;
    apb_read(QUEUE_STATUS, value);
    if (value[15:8] != expected) begin
      fail($sformatf("%s: QUEUE_STATUS reads %h, overflow bits expected %b", what, value, expected));
    end
  endtask

  // an access in the first pclk cycle after a reset ends: pslverr for a snapshot, the value for a pclk register
  task automatic access_after_reset(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    bit error;
    bit snapshot;
    snapshot = address >= LANE_STATUS;
    apb_access(1'b0, address, 32'd0, value, error, 1'b1);
    if (snapshot && !error) begin
      fail($sformatf("%s: first access after reset reads %h from %h without pslverr", what, value, address));
    end
    if (!snapshot && (error || value != expected)) begin
      fail($sformatf("%s: first access after reset reads %h from %h with pslverr %0d, expected %h", what, value,
                     address, error, expected));
    end
    note($sformatf("%s: first access after reset ends with pslverr %0d", what, error));

    // a snapshot read that starts in the fifth cycle after the reset is served
    if (snapshot) begin
      wait_apb_cycles(3);
      apb_access(1'b0, address, 32'd0, value, error);
      if (error) begin
        fail($sformatf("%s: read of %h in the fifth cycle after reset ends with pslverr", what, address));
      end
    end
  endtask

  // tests

  // all lanes at full rate, random phases and skews
  task automatic test_workload();
    int offsets [LANES];
    int first;
    int last;
    real rate;
    random_offsets(offsets);
    start_up(offsets);
    check_stores = 1'b1;
    set_lane_enable(8'hff, "workload");
    wait_for_start(8'hff, 8000.0, "workload");

    // payload rate over whole multiframes, from the second start of the run
    wait_multiframes(1, "workload");
    first = sof_time.size() - 1;
    wait_multiframes(3, "workload");
    last = sof_time.size() - 1;
    rate = real'(sof_symbols[last] - sof_symbols[first]) / (sof_time[last] - sof_time[first]);
    $display("FIGURE payload_gsps %0.3f", rate);
    if (rate < 34.3) begin
      fail($sformatf("payload rate %0.3f symbols per ns is below 34.3", rate));
    end
    expect_all_phases();

    // status and counters while traffic runs
    clear_lane_counters(8'hff);
    clear_merger();
    wait_ns(1000.0);
    for (int lane = 0; lane < LANES; lane++) begin
      check_lane_status(lane);
      check_lane_counters(lane);
    end
    check_reference();
    check_steady_status(8'hff, "workload");
    expect_register(ALIGN_COUNT, 32'd0, 32'hffff_ffff);
    check_word_count();
  endtask

  // skew of 0, 16 and 160 symbols between subcarriers
  task automatic test_skew();
    int offsets [LANES];
    int skew_16 [LANES] = '{0, 16, 5, 10, 15, 3, 8, 13};
    int skew_160 [LANES] = '{0, 160, 41, 122, 83, 19, 138, 99};
    int skews [3] = '{0, 16, 160};
    for (int step = 0; step < 3; step++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        offsets[lane] = step == 0 ? 2 : (step == 1 ? skew_16[lane] : skew_160[lane]);
      end
      if (step == 0) begin
        start_up(offsets);
      end else begin
        set_lane_enable(8'h00, "skew");
        wait_ns(300.0);
        set_offsets(offsets);
      end
      check_stores = 1'b1;
      set_lane_enable(8'hff, $sformatf("skew %0d", skews[step]));
      wait_for_start(8'hff, 8000.0, $sformatf("skew %0d", skews[step]));
      wait_multiframes(1, $sformatf("skew %0d", skews[step]));
      check_steady_status(8'hff, $sformatf("skew %0d", skews[step]));
    end
    expect_all_phases();
  endtask

  // a late lane, one long common gap and periodic common gaps, at the largest legal skew
  task automatic test_gaps();
    int offsets [LANES] = '{0, 160, 41, 122, 83, 19, 138, 99};
    lane_silent[5] = 1'b1;
    start_up(offsets);
    check_stores = 1'b1;
    set_lane_enable(8'hff, "gaps");
    wait_for_start(8'hdf, 8000.0, "seven lanes");
    wait_multiframes(1, "seven lanes");

    // lane 5 starts several frames after the others
    @(negedge clk_core);
    lane_silent[5] = 1'b0;
    note("lane 5 transmitter starts");
    wait_for_start(8'hff, 8000.0, "late lane");

    note("common gap of 300 cycles");
    wait_ns(200.0);
    common_stall = 1'b1;
    wait_core_cycles(300);
    common_stall = 1'b0;
    wait_multiframes(1, "after the long gap");

    // Past 512 idle cycles every locked lane counts one miss, which counts no frame.
    note("common gap of 600 cycles");
    wait_frame_index(0, 600);
    common_stall = 1'b1;
    wait_core_cycles(600);
    common_stall = 1'b0;
    for (int lane = 0; lane < 3; lane++) begin
      check_lane_status(lane);
      if (model.lanes[lane].miss_count != 1) begin
        fail($sformatf("model lane %0d has %0d misses after the long gap, expected 1", lane,
                       model.lanes[lane].miss_count));
      end
    end
    check_lane_counters(0);
    wait_multiframes(1, "after the gap of 600 cycles");

    note("common gap every 16 cycles");
    stall_period = 16;
    wait_multiframes(1, "periodic gaps");
    stall_period = 0;
    wait_multiframes(1, "after periodic gaps");
    check_reference();
    for (int lane = 0; lane < LANES; lane++) begin
      check_lane_status(lane);
    end
  endtask

  // the anchor fades and loses lock while other lanes run
  task automatic test_anchor();
    int offsets [LANES] = '{70, 6, 134, 20, 160, 90, 100, 150};
    logic [31:0] value;
    start_up(offsets);
    check_stores = 1'b1;
    set_lane_enable(8'h01, "anchor first");
    wait_locked(8'h01, 2500.0, "anchor first");
    set_lane_enable(8'hff, "other lanes");
    wait_for_start(8'hff, 8000.0, "all lanes");
    check_reference();
    if (model.anchor != 0) begin
      fail($sformatf("lane %0d is the anchor, expected lane 0", model.anchor));
    end

    // Lanes 1 and 2 start their frames 16 cycles either side of lane 0, so the reference that
    // falls 256 cycles behind puts the half-frame point between them.
    wait_frame_index(0, 1024);
    note("lane 0 fades for 256 cycles");
    @(posedge clk_core);
    lane_silent[0] = 1'b1;
    repeat (256) @(posedge clk_core);
    lane_silent[0] = 1'b0;
    wait_anchor_change(0, 3000.0, "fade");
    if (model.anchor != 1) begin
      fail($sformatf("anchor went to lane %0d, expected lane 1", model.anchor));
    end
    wait_for_start(8'hfe, 6000.0, "after the fade", 1'b0);
    check_reference();

    // whatever the fade left in the sticky bits, a clear removes it
    apb_read(MERGER_STATUS, value);
    note($sformatf("after the fade MERGER_STATUS reads %h", value));
    apb_read(QUEUE_STATUS, value);
    note($sformatf("after the fade QUEUE_STATUS reads %h", value));
    apb_write(CLEAR, 32'h300);
    await_core_configuration("sticky clear");
    wait_ns(100.0);
    expect_register(MERGER_STATUS, 32'd0, 32'h30000);
    expect_overflow(8'h00, "sticky clear");
    wait_for_start(8'hff, 8000.0, "lane 0 back");

    // the anchor loses lock to alignment errors
    wait_frame_index(1, 600);
    builder.alignment_errors[1] = 9;
    note("alignment errors above the threshold on lane 1");
    wait_anchor_change(1, 3000.0, "lock loss");
    if (model.anchor != 0) begin
      fail($sformatf("anchor went to lane %0d, expected lane 0", model.anchor));
    end
    wait_frame_index(1, 600);
    builder.alignment_errors[1] = 0;
    wait_for_start(8'hfd, 6000.0, "after the lock loss", 1'b0);
    check_reference();
    wait_for_start(8'hff, 8000.0, "lane 1 back");
    for (int lane = 0; lane < LANES; lane++) begin
      check_lane_status(lane);
    end
  endtask

  // stop clk_core around snapshot reads, with and without rst_core_n
  task automatic stopped_core_reads();
    logic [31:0] value;
    bit error;

    note("clk_core stopped");
    wait_quiet_window(300);
    core_running = 1'b0;
    core_stop_time = $realtime;
    wait_ns(20.0);
    apb_access(1'b0, LANE_STATUS, 32'd0, value, error);
    if (!error || access_waits != APB_TIMEOUT_CYCLES) begin
      fail($sformatf("read with clk_core stopped: pslverr %0d after %0d cycles", error, access_waits));
    end
    expect_register(STATUS, 32'd1 << STATUS_CORE_LOST, 32'd1 << STATUS_CORE_LOST);
    apb_write(STATUS, 32'd1 << STATUS_CORE_LOST);
    expect_register(STATUS, 32'd0, 32'd1 << STATUS_CORE_LOST);

    note("clk_core stopped, rst_core_n asserted");
    @(negedge pclk);
    rst_core_n = 1'b0;
    core_reset_time = $realtime;
    model.core_reset($realtime);
    mark_pointer_restart();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_enabled[lane] = 1'b0;
      clear_first[lane] = $realtime;
    end
    wait_apb_cycles(4);
    apb_access(1'b0, FRAME_COUNT, 32'd0, value, error);
    if (!error || access_waits > 1) begin
      fail($sformatf("read in reset with clk_core stopped: pslverr %0d after %0d cycles", error, access_waits));
    end
    expect_snapshot_waits(MERGER_STATUS, 3, "fec read after a refused core read");
    expect_register(STATUS, 32'd0, 32'd1 << STATUS_CORE_LOST);

    // restart in reset
    core_running = 1'b1;
    core_restart_time = $realtime;
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      clear_last[lane] = $realtime + 10 * core_period;
    end
    await_core_configuration("clk_core restart");
    wait_locked(8'hff, 2500.0, "clk_core restart");

    // stop during an access: either the value or pslverr, and no stale answer afterwards
    note("clk_core stops during a read");
    wait_quiet_window(300);
    fork
      apb_access(1'b0, LANE_STATUS + 12'h010, 32'd0, value, error);
      begin
        wait (psel);
        wait_core_cycles(1);
        core_running = 1'b0;
        core_stop_time = $realtime;
      end
    join
    if (!error && value[1:0] != 2'(LOCKED)) begin
      fail($sformatf("read as clk_core stops returns %h", value));
    end
    note($sformatf("read as clk_core stops: pslverr %0d", error));
    core_running = 1'b1;
    core_restart_time = $realtime;
    wait_ns(50.0);
    apb_write(STATUS, 32'd1 << STATUS_CORE_LOST);
    check_lane_status(3);
    check_lane_counters(0);
  endtask

  // stop clk_fec around snapshot reads, with and without rst_fec_n
  task automatic stopped_fec_reads();
    logic [31:0] value;
    bit error;

    wait_for_start(8'hff, 8000.0, "before clk_fec stops");
    note("clk_fec stopped");
    fec_running = 1'b0;
    wait_ns(20.0);
    apb_access(1'b0, MERGER_STATUS, 32'd0, value, error);
    if (!error || access_waits != APB_TIMEOUT_CYCLES) begin
      fail($sformatf("read with clk_fec stopped: pslverr %0d after %0d cycles", error, access_waits));
    end
    expect_register(STATUS, 32'd1 << STATUS_FEC_LOST, 32'd1 << STATUS_FEC_LOST);
    apb_write(STATUS, 32'd1 << STATUS_FEC_LOST);
    expect_register(STATUS, 32'd0, 32'd1 << STATUS_FEC_LOST);

    // the queues overflow behind the stopped reader
    expect_overflow(8'hff, "clk_fec stopped");

    note("clk_fec stopped, rst_fec_n asserted");
    @(negedge pclk);
    rst_fec_n = 1'b0;
    fec_reset_time = $realtime;
    mark_pointer_restart();
    merger_clear_first = $realtime;
    wait_apb_cycles(4);
    apb_access(1'b0, WORD_COUNT, 32'd0, value, error);
    if (!error || access_waits > 1) begin
      fail($sformatf("read in reset with clk_fec stopped: pslverr %0d after %0d cycles", error, access_waits));
    end
    expect_snapshot_waits(LANE_STATUS, 3, "core read after a refused fec read");
    expect_register(STATUS, 32'd0, 32'd1 << STATUS_FEC_LOST);

    // restart in reset
    fec_running = 1'b1;
    fec_restart_time = $realtime;
    repeat (FEC_RESET_CYCLES) @(posedge clk_fec);
    @(negedge clk_fec);
    rst_fec_n = 1'b1;
    merger_clear_last = $realtime;
    words_at_clear_first = words_delivered;
    words_at_clear_last = words_delivered;

    // clear the overflow bits
    apb_write(CLEAR, 32'h100);
    await_core_configuration("overflow clear");
    expect_overflow(8'h00, "overflow clear");
    wait_for_start(8'hff, 6000.0, "clk_fec restart");

    note("clk_fec stops during a read");
    fork
      apb_access(1'b0, MERGER_STATUS, 32'd0, value, error);
      begin
        wait (psel);
        wait_ns(fec_period);
        fec_running = 1'b0;
      end
    join
    if (!error && value[1:0] != 2'(MERGER_RUN)) begin
      fail($sformatf("read as clk_fec stops returns %h", value));
    end
    note($sformatf("read as clk_fec stops: pslverr %0d", error));
    fec_running = 1'b1;
    fec_restart_time = $realtime;
    wait_ns(50.0);
    apb_write(STATUS, 32'd1 << STATUS_FEC_LOST);
    check_word_count();
  endtask

  // registers, access types, transfers, counters and stopped clocks
  task automatic test_apb();
    int offsets [LANES];
    logic [31:0] value;
    logic [11:0] unmapped [10] = '{12'h014, 12'h018, 12'h01c, 12'h060, 12'h0fc, 12'h188, 12'h1fc, 12'h210, 12'h400,
                                    12'hffc};
    logic [11:0] read_only [7] = '{ID, LANE_STATUS, FRAME_COUNT + 12'h030, QUEUE_STATUS, REFERENCE, MERGER_STATUS,
                                    WORD_COUNT};
    random_offsets(offsets);
    builder.set_seed(6, 15'd0);
    start_up(offsets);

    note("reset values with every lane disabled");
    expect_configuration_reset();
    expect_local(STATUS, 32'h3);
    expect_snapshots_zero();

    note("access types");
    expect_local(12'h003, ID_VALUE);
    apb_write(THRESHOLD + 12'h008, 32'hffff_ffff);
    expect_local(THRESHOLD + 12'h008, 32'h7f);
    apb_write(THRESHOLD + 12'h008, 32'h55);
    expect_local(THRESHOLD + 12'h008, 32'h55);
    apb_write(PRBS_SEED + 12'h010, 32'hffff_ffff);
    expect_local(PRBS_SEED + 12'h010, 32'h7fff);
    apb_write(QUEUE_MAP, 32'hffff_ffff);
    expect_local(QUEUE_MAP, 32'h00ff_ffff);
    apb_write(LANE_ENABLE, 32'hffff_ff00);
    expect_local(LANE_ENABLE, 32'h0);
    apb_write(THRESHOLD + 12'h008, 32'd8);
    apb_write(PRBS_SEED + 12'h010, 32'h7fff);
    apb_write(QUEUE_MAP, {8'd0, IDENTITY_MAP});
    await_core_configuration("access types");
    foreach (read_only[entry]) begin
      expect_error(1'b1, read_only[entry]);
    end
    expect_local(ID, ID_VALUE);
    expect_error(1'b0, CLEAR);
    foreach (unmapped[entry]) begin
      expect_error(1'b0, unmapped[entry]);
      expect_error(1'b1, unmapped[entry]);
    end
    apb_write(STATUS, 32'hffff_ffff);
    expect_local(STATUS, 32'h3);
    expect_snapshots_zero();

    note("writes while a transfer is in flight");
    wait_quiet_window();
    lane_enable_register = 8'hff;
    apb_write(LANE_ENABLE, 32'h0f);
    apb_write(LANE_ENABLE, 32'hff);
    read_status(value);
    if (!value[STATUS_CORE_PENDING]) begin
      fail($sformatf("STATUS %h shows no core transfer right after a write", value));
    end
    seed_register[2] = 15'h1234;
    apb_write(PRBS_SEED + 12'h008, 32'h4321);
    apb_write(PRBS_SEED + 12'h008, 32'h1234);
    seed_register[6] = 15'h0000;
    apb_write(PRBS_SEED + 12'h018, 32'h0);
    await_core_configuration("writes in flight");
    expect_local(LANE_ENABLE, 32'hff);
    expect_local(PRBS_SEED + 12'h008, 32'h1234);
    wait_locked(8'hff, 2500.0, "apb");

    note("lane counters");
    clear_lane_counters(8'hff);
    wait_ns(1200.0);
    for (int lane = 0; lane < LANES; lane++) begin
      check_lane_status(lane);
      check_lane_counters(lane);
    end
    if (model.lanes[2].pilot_error_events.size() == 0 || model.lanes[6].pilot_error_events.size() != 0) begin
      fail("pilot errors expected on lane 2 only");
    end

    // The block counter steps every eight cycles, so clears at several offsets meet an increment.
    for (int step = 0; step < 4; step++) begin
      wait_core_cycles(3 * step + 1);
      clear_lane_counters(8'h01 << step);
      check_lane_counters(step);
    end

    note("snapshot wait states");
    wait_apb_cycles(4);
    expect_snapshot_waits(LANE_STATUS, 3, "core read after a pause", 1'b0);
    expect_snapshot_waits(FRAME_COUNT, 4, "core read after a core read");
    expect_snapshot_waits(MERGER_STATUS, 3, "fec read after a core read");
    expect_snapshot_waits(WORD_COUNT, 4, "fec read after a fec read");
    expect_snapshot_waits(LANE_STATUS + 12'h010, 3, "core read after a fec read");
    expect_snapshot_waits(BLOCK_COUNT, 3, "core read one cycle after a core read", 1'b0);
    wait_apb_cycles(4);
    expect_snapshot_waits(ALIGN_COUNT, 3, "fec read after a pause", 1'b0);

    note("merger counters");
    wait_for_start(8'hff, 8000.0, "apb merger");
    clear_merger();
    wait_ns(500.0);
    check_word_count();
    expect_register(ALIGN_COUNT, 32'd0, 32'hffff_ffff);
    check_steady_status(8'hff, "apb");
    check_reference();

    stopped_core_reads();
    stopped_fec_reads();
  endtask

  // each domain's reset at each cycle of a snapshot read
  task automatic test_reset_sweep();
    int offsets [LANES];
    logic [31:0] value;
    bit error;
    int length;
    realtime reset_start;
    int polls;
    random_offsets(offsets);
    start_up(offsets);
    set_lane_enable(8'hff, "reset sweep");
    wait_for_start(8'hff, 8000.0, "reset sweep");
    check_taking_part = 1'b0;

    apb_read(LANE_STATUS, value);
    length = access_waits + 2;
    note($sformatf("a core snapshot read takes %0d wait cycles", access_waits));
    for (int cycle = 0; cycle <= length; cycle++) begin
      polls = 0;
      do begin
        apb_access(1'b0, LANE_STATUS, 32'd0, value, error);
        polls++;
        if (polls > 100) begin
          fail("lane 0 does not leave HUNT");
          return;
        end
      end while (value == 32'd0);
      wait_quiet_window(300);
      fork
        apb_access(1'b0, LANE_STATUS, 32'd0, value, error);
        begin
          wait (psel);
          repeat (cycle) @(posedge pclk);
          #(APB_PERIOD / 4.0);
          reset_start = $realtime;
          core_reset_pulse();
        end
      join
      if (!error && (value == 32'd0 || value[1:0] == 2'd3)) begin
        fail($sformatf("rst_core_n at cycle %0d of a read: %h without pslverr", cycle, value));
      end
      if (!error && access_end - reset_start > 4 * APB_PERIOD) begin
        fail($sformatf("rst_core_n at cycle %0d of a read: no pslverr", cycle));
      end
      note($sformatf("rst_core_n at cycle %0d: pslverr %0d", cycle, error));
      await_core_configuration("reset sweep");
    end

    wait_for_start(8'hff, 8000.0, "reset sweep");
    apb_read(MERGER_STATUS, value);
    length = access_waits + 2;
    note($sformatf("a fec snapshot read takes %0d wait cycles", access_waits));
    for (int cycle = 0; cycle <= length; cycle++) begin
      polls = 0;
      do begin
        apb_access(1'b0, MERGER_STATUS, 32'd0, value, error);
        polls++;
        if (polls > 100) begin
          fail("the merger does not restart");
          return;
        end
      end while (value == 32'd0);
      fork
        apb_access(1'b0, MERGER_STATUS, 32'd0, value, error);
        begin
          wait (psel);
          repeat (cycle) @(posedge pclk);
          #(APB_PERIOD / 4.0);
          reset_start = $realtime;
          fec_reset_pulse();
        end
      join
      if (!error && value == 32'd0) begin
        fail($sformatf("rst_fec_n at cycle %0d of a read: zero without pslverr", cycle));
      end
      if (!error && access_end - reset_start > 4 * APB_PERIOD) begin
        fail($sformatf("rst_fec_n at cycle %0d of a read: no pslverr", cycle));
      end
      note($sformatf("rst_fec_n at cycle %0d: pslverr %0d", cycle, error));
    end

    // rst_core_n at each cycle of a configuration transfer: the core ends with the last value written
    for (int cycle = 0; cycle <= 7; cycle++) begin
      wait_quiet_window(300);
      lane_enable_register = (cycle % 2 == 0) ? 8'hfe : 8'hff;
      fork
        apb_write(LANE_ENABLE, {24'd0, lane_enable_register});
        begin
          wait (psel);
          repeat (cycle) @(posedge pclk);
          #(APB_PERIOD / 4.0);
          core_reset_pulse();
        end
      join
      await_core_configuration("configuration sweep");
      wait_ns(700.0);
      apb_read(LANE_STATUS, value);
      if ((value[1:0] != 2'(HUNT)) != lane_enable_register[0]) begin
        fail($sformatf("rst_core_n at cycle %0d of a transfer: lane 0 status %h with LANE_ENABLE %h", cycle, value,
                       lane_enable_register));
      end
      check_lane_status(0);
    end
    note("rst_core_n at each cycle of a configuration transfer");

    // rst_fec_n at each cycle of a merger clear transfer: the transfer still ends
    for (int cycle = 0; cycle <= 7; cycle++) begin
      fork
        apb_write(CLEAR, 32'h200);
        begin
          wait (psel);
          repeat (cycle) @(posedge pclk);
          #(APB_PERIOD / 4.0);
          fec_reset_pulse();
        end
      join
      polls = 0;
      do begin
        read_status(value);
        polls++;
        if (polls > 100) begin
          fail($sformatf("rst_fec_n at cycle %0d of a transfer: STATUS stays %h", cycle, value));
          break;
        end
      end while (value[STATUS_FEC_PENDING] || !value[STATUS_FEC_READY]);
      expect_register(WORD_COUNT, 32'd0, 32'hffff_ffff);
    end
    note("rst_fec_n at each cycle of a merger clear transfer");

    // presetn at each cycle of a configuration transfer: the reset values are sent again
    for (int cycle = 0; cycle <= 7; cycle++) begin
      threshold_register[5] = 7'd3;
      fork
        apb_write(THRESHOLD + 12'h014, 32'd3);
        begin
          wait (psel);
          repeat (cycle) @(posedge pclk);
          #(APB_PERIOD / 4.0);
          apb_reset_pulse();
        end
      join
      wait_apb_cycles(3);
      expect_configuration_reset();
      await_core_configuration("presetn sweep");
      polls = 0;
      do begin
        read_status(value);
        polls++;
      end while (value[STATUS_FEC_PENDING] && polls < 100);
      expect_register(STATUS, 32'h3, 32'h333);
    end
    wait_ns(700.0);
    for (int lane = 0; lane < LANES; lane++) begin
      expect_register(LANE_STATUS + 12'(16 * lane), 32'd0, 32'h3);
    end
    note("presetn at each cycle of a configuration transfer");
  endtask

  // exact overflow point

  function automatic int gray_bit(int pointer, int index);
    return ((pointer >> index) ^ (pointer >> (index + 1))) & 1;
  endfunction

  function automatic int memory_of(int lane);
    for (int memory = 0; memory < memory_monitor_pkg::instance_names.size(); memory++) begin
      if (bound_lane[memory] == lane) begin
        return memory;
      end
    end
    return -1;
  endfunction

  // address of the word that a lane of fec_data shows, from the latest reads of its memory, or -1
  function automatic int address_on_pins(int memory, int queue);
    realtime latest;
    int address;
    latest = -1.0;
    address = -1;
    for (int entry = 0; entry < 8; entry++) begin
      if (read_address[memory][entry] >= 0 && read_data[memory][entry] == fec_data[48 * queue +: 48] &&
          read_time[memory][entry] > latest) begin
        latest = read_time[memory][entry];
        address = read_address[memory][entry];
      end
    end
    return address;
  endfunction

  // 8-bit pointer of an address at or below the write pointer of a memory
  function automatic int pointer_of(int memory, int address);
    return (instance_pointer[memory] - (next_address[memory] - address + 128) % 128 + 256) % 256;
  endfunction

  // Stop clk_fec after two words delivered in a row. The commit pointer that each write side then sees is the
  // address of the word on the pins, so the queue must store exactly 127 words from it on and drop the next.
  // The first stop waits for every read pointer in the upper half, so that the write pointers wrap while the
  // queues fill. The second waits for the read pointer of queue 0 to be 32 words on, modulo 64, so that every
  // queue stops once with Gray bit 4 of its read pointer at each value.
  task automatic overflow_at_stop(input int earlier [LANES], output int stopped [LANES], input string what);
    bit previous;
    bit ready;
    int memory;
    int address;
    int last_whole;
    previous = 1'b0;
    do begin
      @(negedge clk_fec);
      process_accesses();
      ready = fec_valid && previous;
      previous = fec_valid;
      for (int lane = 0; lane < LANES && ready; lane++) begin
        memory = memory_of(lane);
        address = memory < 0 ? -1 : address_on_pins(memory, lane);
        if (address < 0) begin
          ready = 1'b0;
          break;
        end
        stopped[lane] = pointer_of(memory, address);
        if (earlier[lane] < 0 && (stopped[lane] < 140 || stopped[lane] > 250)) begin
          ready = 1'b0;
        end
        if (earlier[lane] >= 0 && lane == 0 && ((stopped[0] - earlier[0] + 256) % 64 != 32 || stopped[0] < 128)) begin
          ready = 1'b0;
        end
      end
    end while (!ready);
    fec_running = 1'b0;
    fault_time = $realtime;
    for (int lane = 0; lane < LANES; lane++) begin
      stop_last_whole[memory_of(lane)] = -1;
    end
    reader_stopped = 1'b1;
    note($sformatf("%s: clk_fec stopped with read pointers %p", what, stopped));

    // the queues fill at half rate, about 250 ns from empty
    wait_ns(400.0);
    for (int lane = 0; lane < LANES; lane++) begin
      memory = memory_of(lane);
      last_whole = (stopped[lane] + HELD_WORD_LIMIT - 1) % 128;
      if (stop_last_whole[memory] != last_whole) begin
        fail($sformatf("%s: queue %0d with read pointer %0d stores its last whole word at address %0d, expected %0d",
                       what, lane, stopped[lane], stop_last_whole[memory], last_whole));
      end
    end
    reader_stopped = 1'b0;
    expect_overflow(8'hff, what);
    fec_running = 1'b1;
    fec_restart_time = $realtime;
    fault_time = $realtime;
    apb_write(CLEAR, 32'h100);
    await_core_configuration("overflow clear");
    expect_overflow(8'h00, "overflow clear");
    wait_for_start(8'hff, 8000.0, $sformatf("%s: restart", what));
  endtask

  // each reset alone in mid-traffic, then all together, with write pointers in the upper half
  task automatic wait_reset_point(input string what, input bit core);
    realtime deadline;
    bit ready;
    deadline = $realtime + 6000.0;
    do begin
      @(posedge clk_core);
      ready = !core || quiet(800);
      for (int memory = 0; memory < memory_monitor_pkg::instance_names.size(); memory++) begin
        if ($realtime - instance_write_time[memory] < 50.0 &&
            (instance_pointer[memory] < 160 || instance_pointer[memory] > 240)) begin
          ready = 1'b0;
        end
      end
      if ($realtime > deadline) begin
        fail($sformatf("%s: write pointers never reach the upper half", what));
        return;
      end
    end while (!ready);
    note($sformatf("%s: write pointers in the upper half", what));
  endtask

  task automatic test_resets();
    int offsets [LANES];
    logic [31:0] value;
    bit error;
    int first_stop [LANES];
    int second_stop [LANES];
    random_offsets(offsets);
    start_up(offsets);
    note("all resets together from a random start");
    expect_configuration_reset();
    expect_register(STATUS, 32'h3, 32'h333);
    expect_overflow(8'h00, "start");
    expect_register(MERGER_STATUS, 32'd0, 32'hffff_ffff);
    set_lane_enable(8'hff, "resets");
    wait_for_start(8'hff, 8000.0, "resets");

    wait_reset_point("core reset", 1'b1);
    core_reset_pulse();
    access_after_reset(LANE_STATUS, 32'd0, "core reset");
    await_core_configuration("core reset");
    wait_for_start(8'hff, 8000.0, "after core reset");
    expect_overflow(8'h00, "after core reset");
    expect_register(MERGER_STATUS, 32'h0, 32'h30000);

    wait_reset_point("fec reset", 1'b0);
    fec_reset_pulse();
    access_after_reset(MERGER_STATUS, 32'd0, "fec reset");
    wait_for_start(8'hff, 6000.0, "after fec reset");
    expect_overflow(8'h00, "after fec reset");
    expect_register(MERGER_STATUS, 32'h0, 32'h30000);

    wait_reset_point("apb reset", 1'b0);
    // The first access after presetn waits while the synchroniser releases the register file. Simulation never
    // loses the first sample, so the access takes exactly two extra wait states.
    apb_reset_pulse();
    apb_access(1'b1, THRESHOLD + 12'h01c, 32'd5, value, error, 1'b1);
    note($sformatf("apb reset: first access after reset waits %0d cycles", access_waits));
    if (error || access_waits != 2) begin
      fail($sformatf("apb reset: the first access after presetn ends with pslverr %0d after %0d waits", error,
                     access_waits));
    end
    expect_register(THRESHOLD + 12'h01c, 32'd5, 32'hffff_ffff);
    apb_write(THRESHOLD + 12'h01c, 32'd8);
    expect_configuration_reset();
    await_core_configuration("apb reset");
    set_lane_enable(8'hff, "after apb reset");
    wait_for_start(8'hff, 8000.0, "after apb reset");
    expect_overflow(8'h00, "after apb reset");

    wait_reset_point("all resets", 1'b1);
    reset_all();
    access_after_reset(ID, ID_VALUE, "all resets");
    expect_configuration_reset();
    await_core_configuration("all resets");
    expect_overflow(8'h00, "all resets");
    set_lane_enable(8'hff, "after all resets");
    wait_for_start(8'hff, 8000.0, "after all resets");
    expect_overflow(8'h00, "after all resets");

    // a stopped reader overflows every queue at exactly 127 held words, twice
    check_stores = 1'b0;
    check_taking_part = 1'b0;
    stall_period = 2;
    note("rx_valid every other cycle, so that each completed word follows a cycle without one");
    for (int lane = 0; lane < LANES; lane++) begin
      first_stop[lane] = -1;
    end
    overflow_at_stop(first_stop, first_stop, "first stop");
    overflow_at_stop(first_stop, second_stop, "second stop");
    for (int lane = 0; lane < LANES; lane++) begin
      if (gray_bit(first_stop[lane], 4) == gray_bit(second_stop[lane], 4)) begin
        note($sformatf("queue %0d stopped twice with Gray bit 4 of its read pointer at %0d", lane,
                       gray_bit(first_stop[lane], 4)));
      end
    end
  endtask

  // map changes, two queues on one subcarrier, a dead lane enabled, second review case 1
  task automatic test_config();
    int offsets [LANES];
    int start_run;
    logic [23:0] swapped;
    logic [23:0] shared;
    random_offsets(offsets);
    offsets[0] = 0;
    offsets[1] = 80;
    lane_silent[7] = 1'b1;
    start_up(offsets);
    check_stores = 1'b1;
    set_lane_enable(8'h7f, "config");
    wait_for_start(8'h7f, 8000.0, "seven lanes");

    swapped = IDENTITY_MAP;
    swapped[8:6] = 3'd5;
    swapped[17:15] = 3'd2;
    set_queue_map(swapped, "swap queues 2 and 5");
    wait_for_start(8'h7f, 6000.0, "swapped map");

    shared = swapped;
    shared[20:18] = 3'd3;
    set_queue_map(shared, "queues 3 and 6 on subcarrier 3");
    wait_for_start(8'h7f, 6000.0, "shared subcarrier");
    wait_multiframes(1, "shared subcarrier");

    set_queue_map(IDENTITY_MAP, "identity map");
    wait_for_start(8'h7f, 6000.0, "identity map");

    // second review case 5: enabling a dead lane leaves the others running
    start_run = segments;
    set_lane_enable(8'hff, "dead lane 7 enabled");
    wait_multiframes(1, "dead lane 7 enabled");
    if (segments != start_run) begin
      fail("enabling a dead lane interrupted the output");
    end

    // second review case 1: lanes 0 and 1 twenty words apart, dead lane 7 disabled just after a start
    set_lane_enable(8'h83, "lanes 0 and 1 with dead lane 7");
    wait_for_start(8'h03, 6000.0, "lanes 0 and 1");
    while (!(model.lanes[0].writing && model.lanes[0].frame_number % MULTIFRAME_FRAMES == 0 &&
             model.lanes[0].position > ALIGNMENT_SYMBOLS + 65 * SLOTS)) begin
      @(posedge clk_core);
    end
    start_run = segments;
    lane_enable_register = 8'h03;
    write_configuration(LANE_ENABLE, 32'h03);
    await_core_configuration("disable dead lane 7");
    note("dead lane 7 disabled 65 words after a multiframe start of lane 0");
    wait_multiframes(2, "lanes 0 and 1");
    if (segments != start_run) begin
      fail("disabling a dead lane interrupted the output");
    end
  endtask

  // clk_core cycles until a writing lane passes its next multiframe start, or -1
  function automatic int cycles_to_multiframe_start(int lane);
    int frames;
    lane_model state;
    state = model.lanes[lane];
    if (!state.writing || state.frame_number < 0) begin
      return -1;
    end
    frames = (MULTIFRAME_FRAMES - state.frame_number % MULTIFRAME_FRAMES) % MULTIFRAME_FRAMES;
    if (frames == 0 && state.position > ALIGNMENT_SYMBOLS + 1) begin
      frames = MULTIFRAME_FRAMES;
    end
    return (frames * FRAME_SYMBOLS + ALIGNMENT_SYMBOLS + 1 - state.position) / SLOTS;
  endfunction

  // second review case 3: a lane disabled with unread words, enabled again when the others reach the same tag
  task automatic test_rejoin();
    int offsets [LANES];
    int old_tag;
    for (int lane = 0; lane < LANES; lane++) begin
      offsets[lane] = 120 + 4 * $urandom_range(0, 9) + lane % SLOTS;
    end
    offsets[4] = 0;
    start_up(offsets);
    check_stores = 1'b1;

    // lane 4 locks last, so that it is not the anchor
    set_lane_enable(8'hef, "rejoin");
    wait_locked(8'hef, 2500.0, "rejoin");
    set_lane_enable(8'hff, "rejoin");
    wait_for_start(8'hff, 8000.0, "rejoin");

    // Lane 4 leads by 30 words or more, so its multiframe start word stays unread until the others'
    // starts arrive. The disable is written 20 cycles ahead of that start and lands just after it.
    while (cycles_to_multiframe_start(4) != 20) begin
      @(posedge clk_core);
    end
    old_tag = model.lanes[4].frame_number + 1;
    while (old_tag % MULTIFRAME_FRAMES != 0) begin
      old_tag++;
    end
    lane_enable_register = 8'hef;
    write_configuration(LANE_ENABLE, 32'hef);
    await_core_configuration("disable lane 4");
    note($sformatf("lane 4 disabled just after its multiframe start at frame %0d", old_tag));
    wait_for_start(8'hef, 6000.0, "without lane 4");

    // Frame tags repeat every 16 frames. Lane 4 is enabled so that it locks in time to write
    // the multiframe start whose tag equals that of its old words.
    while (model.reference_frame < old_tag + 12) begin
      @(posedge clk_core);
    end
    set_lane_enable(8'hff, "enable lane 4");
    wait_for_start(8'hff, 8000.0, "lane 4 back");
    wait_multiframes(1, "lane 4 back");
  endtask

  // every lane at every phase: no lock one error above its threshold, lock at it, a miss above it
  task automatic test_correlator();
    int offsets [LANES];
    int thresholds [LANES] = '{4, 5, 6, 7, 8, 10, 11, 12};
    for (int step = 0; step < SLOTS; step++) begin
      note($sformatf("lane l at phase (l + %0d) mod 4", step));
      for (int lane = 0; lane < LANES; lane++) begin
        offsets[lane] = 20 * lane + (lane + step + 1) % SLOTS;
        builder.alignment_errors[lane] = thresholds[lane] + 1;
        builder.error_shift[lane] = 7 * step + 3 * lane;
      end
      if (step == 0) begin
        start_up(offsets);
        for (int lane = 0; lane < LANES; lane++) begin
          set_threshold(lane, thresholds[lane]);
        end
      end else begin
        set_lane_enable(8'h00, "correlator");
        set_offsets(offsets);
      end
      set_lane_enable(8'hff, "correlator");
      wait_ns(1000.0);
      for (int lane = 0; lane < LANES; lane++) begin
        check_lane_status(lane);
        if (model.lanes[lane].state != HUNT) begin
          fail($sformatf("model lane %0d leaves HUNT one error above its threshold", lane));
        end
      end

      wait_quiet_window();
      for (int lane = 0; lane < LANES; lane++) begin
        builder.alignment_errors[lane] = thresholds[lane];
      end
      wait_locked(8'hff, 2500.0, "errors at the threshold");
      for (int lane = 0; lane < LANES; lane++) begin
        check_lane_status(lane);
      end

      wait_quiet_window();
      for (int lane = 0; lane < LANES; lane++) begin
        builder.alignment_errors[lane] = thresholds[lane] + 1;
      end
      wait_ns(500.0);
      wait_quiet_window();
      for (int lane = 0; lane < LANES; lane++) begin
        if (model.lanes[lane].miss_count != 1) begin
          fail($sformatf("model lane %0d has %0d misses, expected 1", lane, model.lanes[lane].miss_count));
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        check_lane_status(lane);
      end

      // back at the threshold a match clears the misses
      wait_quiet_window();
      for (int lane = 0; lane < LANES; lane++) begin
        builder.alignment_errors[lane] = thresholds[lane];
      end
      wait_ns(500.0);
      wait_quiet_window();
      for (int lane = 0; lane < LANES; lane++) begin
        check_lane_status(lane);
      end
    end
  endtask

  // invert bits of the next whole word written to the queue memory of a lane, and find that word
  task automatic inject_fault(input int lane, input logic [63:0] bits, output int frame, output int payload);
    int memory;
    int faults;
    realtime deadline;
    memory = -1;
    for (int candidate = 0; candidate < memory_monitor_pkg::instance_names.size(); candidate++) begin
      if (bound_lane[candidate] == lane) begin
        memory = candidate;
      end
    end
    faults = memory_monitor_pkg::corrupted_words.size();
    fault_time = $realtime;
    memory_monitor_pkg::corrupt_bits = bits;
    memory_monitor_pkg::corrupt_memory = memory;
    deadline = $realtime + 500.0;
    while (memory_monitor_pkg::corrupted_words.size() == faults && $realtime < deadline) begin
      @(posedge clk_core);
    end
    if (!decode_word(lane, memory_monitor_pkg::corrupted_words[faults][47:0] ^ bits[47:0], 4'hf, 1 << 30, frame,
                     payload)) begin
      fail($sformatf("fault injected into memory %0d does not land in a payload word of lane %0d", memory, lane));
    end
    note($sformatf("fault %h injected into the word at frame %0d payload %0d of lane %0d", bits, frame, payload, lane));
  endtask

  // alignment errors at the threshold and above, pilot errors, counters, skew beyond the limit, overflow
  task automatic test_errors();
    int offsets [LANES];
    longint words;
    realtime writing_start;
    logic [31:0] value;
    int deliveries;
    int frame;
    int payload;
    int start_run;
    int earliest;
    int lead;
    random_offsets(offsets);
    builder.set_seed(6, 15'd0);
    builder.pilot_errors[2] = 5;
    start_up(offsets);
    check_stores = 1'b1;
    set_seed(6, 15'd0);
    set_seed(5, 15'h1234);
    set_threshold(3, 5);
    set_lane_enable(8'hff, "errors");
    wait_locked(8'hff, 2500.0, "errors");
    clear_lane_counters(8'hff);

    // alignment errors at the threshold keep the lock
    wait_frame_index(3, 600);
    builder.alignment_errors[3] = 5;
    note("five alignment errors on lane 3, threshold 5");
    wait_ns(1000.0);
    wait_frame_index(3, 600);
    check_lane_status(3);

    // one above the threshold: each frame a miss, the fourth drops the lock
    builder.alignment_errors[3] = 6;
    note("six alignment errors on lane 3");
    for (int miss = 1; miss <= MISS_LIMIT; miss++) begin
      wait_frame_index(3, 200);
      wait_frame_index(3, 600);
      check_lane_status(3);
      if (model.lanes[3].miss_count != miss || (miss == MISS_LIMIT) != (model.lanes[3].state == HUNT)) begin
        fail($sformatf("model lane 3 after %0d misses: state %0d misses %0d", miss, model.lanes[3].state,
                       model.lanes[3].miss_count));
      end
    end
    wait_frame_index(3, 200);
    wait_frame_index(3, 600);
    check_lane_status(3);
    for (int lane = 0; lane < LANES; lane++) begin
      check_lane_counters(lane);
    end
    builder.alignment_errors[3] = 5;
    wait_locked(8'h08, 2500.0, "lane 3 at the threshold");
    check_lane_status(3);

    // skew beyond the limit: lane 7 is at least 256 symbols (64 words) behind, so the merger never aligns
    set_lane_enable(8'h7f, "lane 7 off");
    wait_for_start(8'h7f, 8000.0, "seven lanes");
    @(negedge clk_core);

    // measure the step back from the earliest other lane
    // The random offsets can leave lane 7 up to 159 symbols ahead of every other lane, and a step of 256 from there
    // ends between 160 and 256 symbols behind, where the merger may still align. Whole cycles keep the lane's phase.
    earliest = transmit_position[0];
    for (int lane = 1; lane < LANES - 1; lane++) begin
      if (transmit_position[lane] > earliest) begin
        earliest = transmit_position[lane];
      end
    end
    lead = transmit_position[7] > earliest ? transmit_position[7] - earliest : 0;
    lead = (lead + SLOTS - 1) / SLOTS * SLOTS;
    transmit_position[7] += FRAME_SYMBOLS - EXCESS_SKEW_SYMBOLS - lead;
    check_taking_part = 1'b0;
    set_lane_enable(8'hff, "lane 7 beyond the legal skew");
    while (!model.lanes[7].writing) begin
      @(posedge clk_core);
    end
    writing_start = $realtime;
    wait_ns(300.0);
    words = words_delivered;
    note($sformatf("lane 7 writes %0d symbols behind", EXCESS_SKEW_SYMBOLS));
    wait_ns(2 * MULTIFRAME_NS);
    if (words_delivered != words) begin
      fail($sformatf("%0d words delivered with lane 7 beyond the legal skew", words_delivered - words));
    end
    expect_register(MERGER_STATUS, {16'd0, 8'hff, 6'd0, 2'(MERGER_ALIGN)}, 32'hff03);
    expect_overflow(8'h00, "beyond the legal skew");
    set_lane_enable(8'h7f, "lane 7 off again");
    check_taking_part = 1'b1;
    wait_for_start(8'h7f, 6000.0, "after the excess skew");

    // a stopped reader overflows every active queue
    note("clk_fec stopped for 400 ns");
    check_stores = 1'b0;
    fec_running = 1'b0;
    wait_ns(400.0);
    fec_running = 1'b1;
    fec_restart_time = $realtime;
    expect_overflow(8'h7f, "stopped reader");
    apb_write(CLEAR, 32'h100);
    await_core_configuration("overflow clear");
    expect_overflow(8'h00, "overflow clear");
    wait_for_start(8'h7f, 8000.0, "after the overflow");
    for (int lane = 0; lane < LANES; lane++) begin
      check_lane_counters(lane);
    end

    // a symbol fault in a queue memory is delivered and counted as a parity error
    clear_merger();
    deliveries = injected_deliveries;
    inject_fault(2, 64'h20, frame, payload);
    wait_ns(200.0);
    if (injected_deliveries != deliveries + 1) begin
      fail("the word with a symbol fault is not delivered");
    end
    expect_register(PARITY_ERROR_COUNT, 32'd1, 32'hffff_ffff);
    expect_register(MERGER_STATUS, {14'd0, 2'b10, 14'd0, 2'(MERGER_RUN)}, 32'h30003);

    // a block tag fault, with its tag parity kept, is a tag mismatch: the word is dropped and the merger realigns
    start_run = segments;
    inject_fault(2, 64'h8010_0000_0000_0000, forbidden_frame, forbidden_payload);
    wait_for_start(8'h7f, 4000.0, "after the tag fault");
    if (segments == start_run) begin
      fail("the merger did not realign after a tag mismatch");
    end
    expect_register(MERGER_STATUS, {14'd0, 2'b11, 14'd0, 2'(MERGER_RUN)}, 32'h30003);
    apb_read(ALIGN_COUNT, value);
    if (value == 32'd0) begin
      fail("ALIGN_COUNT does not count the realignment after a tag mismatch");
    end
    expect_register(PARITY_ERROR_COUNT, 32'd1, 32'hffff_ffff);

    // a tag fault that also breaks the tag parity is dropped as a mismatch and is not counted as a parity error
    clear_merger();
    start_run = segments;
    inject_fault(2, 64'h0010_0000_0000_0000, forbidden_frame, forbidden_payload);
    wait_for_start(8'h7f, 4000.0, "after the tag and parity fault");
    if (segments == start_run) begin
      fail("the merger did not realign after a tag mismatch with a parity error");
    end
    expect_register(MERGER_STATUS, {14'd0, 2'b01, 14'd0, 2'(MERGER_RUN)}, 32'h30003);
    expect_register(PARITY_ERROR_COUNT, 32'd0, 32'hffff_ffff);

    // the merger clear removes counts and sticky bits
    clear_merger();
    expect_register(MERGER_STATUS, {14'd0, 2'b00, 14'd0, 2'(MERGER_RUN)}, 32'h30003);
    expect_register(PARITY_ERROR_COUNT, 32'd0, 32'hffff_ffff);
    expect_register(ALIGN_COUNT, 32'd0, 32'hffff_ffff);
    check_word_count();
  endtask


  // Lane 5 finds an error at every pilot until its block and pilot error counters pass 2^17, so that each carries
  // into its upper half twice. That takes about 2,100 frames (0.95 ms), and every queue is mapped to the disabled
  // lane 0 meanwhile to keep the run short. Saturation at all ones needs 2^32 pilots and is out of reach here.
  task automatic test_counters();
    int offsets [LANES] = '{0, 0, 0, 0, 0, 0, 0, 0};
    int target;
    int counted;
    int reported;
    logic [31:0] value;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_silent[lane] = lane != 5;
    end
    builder.pilot_errors[5] = BLOCKS;
    start_up(offsets);
    set_queue_map(24'd0, "queues on lane 0");
    set_lane_enable(8'h20, "lane 5 alone");
    wait_locked(8'h20, 2500.0, "lane 5 alone");

    // count past the second carry into the upper halves
    target = 2 * 65536 + 2 * BLOCKS;
    reported = 0;
    do begin
      wait_ns(20000.0);
      counted = model.lanes[5].pilot_error_events.size();
      if (counted / 16384 != reported) begin
        reported = counted / 16384;
        note($sformatf("lane 5 has counted %0d pilot errors", counted));
      end
    end while (counted < target);

    wait_frame_index(5, 600);
    check_lane_status(5);
    check_lane_counters(5);
    apb_read(BLOCK_COUNT + 12'(16 * 5), value);
    note($sformatf("BLOCK_COUNT[5] reads %h", value));
    apb_read(PILOT_ERROR_COUNT + 12'(16 * 5), value);
    note($sformatf("PILOT_ERROR_COUNT[5] reads %h", value));
  endtask

  // run

  initial begin
    realtime watchdog;
    builder = new();
    model = new();
    build_descramble_table();
    for (int lane = 0; lane < LANES; lane++) begin
      transmit_position[lane] = 0;
      driven_position[lane] = 0;
      lane_silent[lane] = 1'b0;
      threshold_register[lane] = 7'd8;
      seed_register[lane] = 15'h7fff;
      lane_enabled[lane] = 1'b0;
      enable_time[lane] = 0;
      queue_source[lane] = lane;
      previous_source[lane] = lane;
      clear_first[lane] = 0;
      clear_last[lane] = 0;
      for (int slot = 0; slot < 4; slot++) begin
        for (int payload = 0; payload < PAYLOAD_SYMBOLS; payload++) begin
          capture_frame[lane][slot][payload] = -1;
          stored_frame[lane][slot][payload] = -1;
          capture_time[lane][slot][payload] = 0;
          capture_cycle[lane][slot][payload] = 0;
        end
      end
    end
    for (int memory = 0; memory < INSTANCES; memory++) begin
      bound_lane[memory] = -1;
      next_address[memory] = 0;
      address_known[memory] = 1'b0;
      pointer_restart[memory] = 1'b1;
      instance_pointer[memory] = 0;
      instance_write_time[memory] = -1.0e9;
      read_next[memory] = 0;
      for (int entry = 0; entry < 8; entry++) begin
        read_data[memory][entry] = '0;
        read_address[memory][entry] = -1;
        read_time[memory][entry] = -1.0e9;
        read_cycle[memory][entry] = 0;
      end
      for (int slot = 0; slot < 4; slot++) begin
        for (int payload = 0; payload < PAYLOAD_SYMBOLS; payload++) begin
          stored_by_instance[memory][slot][payload] = -1;
        end
      end
    end
    for (int phase = 0; phase < SLOTS; phase++) begin
      write_latency_maximum[phase] = 0;
      write_latency_count[phase] = 0;
    end
    if (ALIGNMENT_WORD[31:0] == 32'd0) begin
      $fatal(1, "alignment word constant lost");
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    watchdog = test_name == "counters" ? 1.2e6 : 60000.0;
    void'($value$plusargs("watchdog_ns=%f", watchdog));
    fork
      begin
        #(watchdog);
        $fatal(1, "watchdog: %s still running after %0.0f ns", test_name, watchdog);
      end
    join_none

    note($sformatf("clk_core period %0.6f ns", core_period));
    case (test_name)
      "workload": test_workload();
      "skew": test_skew();
      "gaps": test_gaps();
      "anchor": test_anchor();
      "apb": test_apb();
      "reset_sweep": test_reset_sweep();
      "resets": test_resets();
      "config": test_config();
      "rejoin": test_rejoin();
      "errors": test_errors();
      "correlator": test_correlator();
      "counters": test_counters();
      default: $fatal(1, "unknown test %s", test_name);
    endcase

    report_latency();
    note($sformatf("%0d words delivered, %0d memory writes checked, %0d of them from lanes off their frame",
                   words_delivered, writes_checked, garbage_writes));
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "%s failed", test_name);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
