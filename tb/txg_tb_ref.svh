// Reference AES-GCM, record framing and the models' bookkeeping
`timescale 1ns/1ps

package txg_tb_ref;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_READ_ERRORS = 8'h03;
  localparam logic [7:0] REG_REFUSED = 8'h04;
  localparam logic [7:0] REG_DESCRIPTORS = 8'h05;
  localparam logic [7:0] REG_RECORDS = 8'h06;

  localparam int STATUS_OK = 0;
  localparam int STATUS_REFUSED = 1;
  localparam int STATUS_BAD_ADDRESS = 2;

  localparam logic [31:0] ID_VALUE = 32'h4f540002;

  localparam int FLOWS = 80;

  function automatic logic [7:0] xtime(input logic [7:0] a);
    return {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
  endfunction

  // Host memory contents seen by the DMA engine model
  function automatic logic [7:0] memory_byte(input logic [63:0] address);
    logic [63:0] x;
    x = address ^ (address >> 29);
    x = x * 64'hbf58476d1ce4e5b9;
    x = x ^ (x >> 32);
    return x[7:0];
  endfunction

  function automatic int unsigned random_step(inout logic [63:0] state);
    logic [63:0] product;
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    state = state ^ (state >> 27);
    product = state * 64'h2545f4914f6cdd1d;
    return product[63:32];
  endfunction

  function automatic bit chance(inout logic [63:0] state, input int percent);
    return (random_step(state) % 100) < percent;
  endfunction

  class txg_tb_crypto;

    static logic [7:0] sbox_table [256];

    static function logic [7:0] gmul8(logic [7:0] a, logic [7:0] b);
      logic [7:0] product;
      product = 8'h00;
      for (int i = 0; i < 8; i++) begin
        if (b[i])
          product = product ^ a;
        a = xtime(a);
      end
      return product;
    endfunction

    // S-box from the field inverse and the affine map (FIPS 197, Section 5.1.1)
    static function void init();
      logic [7:0] inverse;
      logic [7:0] value;
      for (int x = 0; x < 256; x++) begin
        inverse = 8'h00;
        for (int y = 1; y < 256; y++)
          if (gmul8(x[7:0], y[7:0]) == 8'h01)
            inverse = y[7:0];
        value = inverse;
        for (int i = 0; i < 8; i++)
          value[i] = inverse[i] ^ inverse[(i + 4) % 8] ^ inverse[(i + 5) % 8]
                     ^ inverse[(i + 6) % 8] ^ inverse[(i + 7) % 8];
        sbox_table[x] = value ^ 8'h63;
      end
    endfunction

    static function logic [31:0] sub_word(logic [31:0] w);
      return {sbox_table[w[31:24]], sbox_table[w[23:16]], sbox_table[w[15:8]], sbox_table[w[7:0]]};
    endfunction

    // Key byte 0 is bits [255:248]; AES-128 takes the upper 128 bits
    static function logic [127:0] aes_encrypt(logic [255:0] key, bit aes256, logic [127:0] block);
      logic [31:0] w [60];
      logic [31:0] temp;
      logic [7:0] rcon;
      logic [127:0] state;
      logic [127:0] next;
      logic [7:0] a0, a1, a2, a3;
      int nk;
      int rounds;

      nk = aes256 ? 8 : 4;
      rounds = aes256 ? 14 : 10;
      for (int i = 0; i < nk; i++)
        w[i] = key[255 - 32 * i -: 32];
      rcon = 8'h01;
      for (int i = nk; i < 4 * (rounds + 1); i++) begin
        temp = w[i - 1];
        if (i % nk == 0) begin
          temp = sub_word({temp[23:0], temp[31:24]}) ^ {rcon, 24'h000000};
          rcon = xtime(rcon);
        end else if (nk > 6 && i % nk == 4) begin
          temp = sub_word(temp);
        end
        w[i] = w[i - nk] ^ temp;
      end

      state = block ^ {w[0], w[1], w[2], w[3]};
      for (int round = 1; round <= rounds; round++) begin
        // sub bytes and shift rows, byte r + 4c of the state in bits [127 - 8(r + 4c) -: 8]
        for (int index = 0; index < 16; index++)
          next[127 - 8 * index -: 8] = sbox_table[state[127 - 8 * ((index + 4 * (index % 4)) % 16) -: 8]];
        state = next;

        if (round < rounds) begin
          for (int c = 0; c < 4; c++) begin
            a0 = state[127 - 32 * c -: 8];
            a1 = state[119 - 32 * c -: 8];
            a2 = state[111 - 32 * c -: 8];
            a3 = state[103 - 32 * c -: 8];
            next[127 - 32 * c -: 32] = {xtime(a0) ^ xtime(a1) ^ a1 ^ a2 ^ a3,
                                        a0 ^ xtime(a1) ^ xtime(a2) ^ a2 ^ a3,
                                        a0 ^ a1 ^ xtime(a2) ^ xtime(a3) ^ a3,
                                        xtime(a0) ^ a0 ^ a1 ^ a2 ^ xtime(a3)};
          end
          state = next;
        end

        state = state ^ {w[4 * round], w[4 * round + 1], w[4 * round + 2], w[4 * round + 3]};
      end
      return state;
    endfunction

    // GF(2^128) product in GCM bit order (NIST SP 800-38D, Algorithm 1)
    static function logic [127:0] gf_mult(logic [127:0] x, logic [127:0] y);
      logic [127:0] z;
      logic [127:0] v;
      z = '0;
      v = y;
      for (int i = 0; i < 128; i++) begin
        if (x[127 - i])
          z = z ^ v;
        if (v[0])
          v = (v >> 1) ^ {8'he1, 120'h0};
        else
          v = v >> 1;
      end
      return z;
    endfunction

    // General GCM encryption, used only to check the primitives against published vectors
    static function void gcm_encrypt(logic [255:0] key, bit aes256, logic [95:0] iv,
                                     logic [511:0] aad, int aad_bytes, logic [511:0] plain, int plain_bytes,
                                     output logic [511:0] cipher, output logic [127:0] tag);
      logic [127:0] h;
      logic [127:0] acc;
      logic [127:0] block;
      logic [127:0] stream;
      h = aes_encrypt(key, aes256, '0);
      acc = '0;
      cipher = '0;
      for (int b = 0; b * 16 < aad_bytes + plain_bytes; b++) begin
        if (b * 16 < aad_bytes) begin
          block = aad[511 - 128 * b -: 128];
          for (int lane = 0; lane < 16; lane++)
            if (16 * b + lane >= aad_bytes)
              block[127 - 8 * lane -: 8] = 8'h00;
          acc = gf_mult(acc ^ block, h);
        end
      end
      for (int b = 0; b * 16 < plain_bytes; b++) begin
        stream = aes_encrypt(key, aes256, {iv, 32'(b + 2)});
        block = plain[511 - 128 * b -: 128] ^ stream;
        for (int lane = 0; lane < 16; lane++)
          if (16 * b + lane >= plain_bytes)
            block[127 - 8 * lane -: 8] = 8'h00;
        cipher[511 - 128 * b -: 128] = block;
        acc = gf_mult(acc ^ block, h);
      end
      acc = gf_mult(acc ^ {64'(8 * aad_bytes), 64'(8 * plain_bytes)}, h);
      tag = acc ^ aes_encrypt(key, aes256, {iv, 32'd1});
    endfunction

    // FIPS 197 Appendix C.1 and C.3, and the GCM test cases 2, 4 and 16 of
    // McGrew and Viega, "The Galois/Counter Mode of Operation", Appendix B
    static function int self_test();
      int failures;
      logic [511:0] cipher;
      logic [127:0] tag;
      logic [255:0] key;
      logic [511:0] plain;
      logic [511:0] aad;
      failures = 0;

      if (aes_encrypt({128'h000102030405060708090a0b0c0d0e0f, 128'h0}, 1'b0,
                      128'h00112233445566778899aabbccddeeff) != 128'h69c4e0d86a7b0430d8cdb78070b4c55a)
        failures++;
      if (aes_encrypt(256'h000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f, 1'b1,
                      128'h00112233445566778899aabbccddeeff) != 128'h8ea2b7ca516745bfeafc49904b496089)
        failures++;

      gcm_encrypt('0, 1'b0, '0, '0, 0, '0, 16, cipher, tag);
      if (cipher[511:384] != 128'h0388dace60b6a392f328c2b971b2fe78 || tag != 128'hab6e47d42cec13bdf53a67b21257bddf)
        failures++;

      plain = {480'hd9313225f88406e5a55909c5aff5269a86a7a9531534f7da2e4c303d8a318a721c3c0c95956809532fcf0e2449a6b525b16aedf5aa0de657ba637b39, 32'h0};
      aad = {160'hfeedfacedeadbeeffeedfacedeadbeefabaddad2, 352'h0};
      key = {128'hfeffe9928665731c6d6a8f9467308308, 128'h0};
      gcm_encrypt(key, 1'b0, 96'hcafebabefacedbaddecaf888, aad, 20, plain, 60, cipher, tag);
      if (cipher[511:32] != 480'h42831ec2217774244b7221b784d0d49ce3aa212f2c02a4e035c17e2329aca12e21d514b25466931c7d8f6a5aac84aa051ba30b396a0aac973d58e091
          || tag != 128'h5bc94fbc3221a5db94fae95ae7121a47)
        failures++;

      key = {2{128'hfeffe9928665731c6d6a8f9467308308}};
      gcm_encrypt(key, 1'b1, 96'hcafebabefacedbaddecaf888, aad, 20, plain, 60, cipher, tag);
      if (cipher[511:32] != 480'h522dc1f099567d07f47f37a32a84427d643a8cdcbfe5c0c97598a2bd2555d1aa8cb08e48590dbb3da7b08b1056828838c5f61e6393ba7a0abcc9f662
          || tag != 128'h76fc6ece0f4e1768cddf8853bb2d551b)
        failures++;

      return failures;
    endfunction

  endclass

  // Reference flows, the models' queues and every data check. The models module drives the
  // ports from here once a cycle, at the falling edge, when the slice's outputs are stable.
  class txg_tb_board;

    // Run state
    longint       cycle;
    int           errors;

    // Random streams, one per model so that a pattern in one does not shift the others
    logic [63:0]  scenario_random;
    logic [63:0]  descriptor_random;
    logic [63:0]  dma_random;
    logic [63:0]  store_random;
    logic [63:0]  receiver_random;

    // Settings of the current scenario
    int           dma_latency;
    int           dma_ready_percent;
    int           pay_bubble_percent;
    int           fil_latency;
    int           fil_ready_percent;
    int           fil_bubble_percent;
    int           out_ready_percent;
    bit           out_stall;
    int           dsc_gap_percent;

    // Reference flows
    logic [31:0]  flow_id [FLOWS];
    logic [255:0] flow_key [FLOWS];
    bit           flow_aes256 [FLOWS];
    logic [95:0]  flow_iv [FLOWS];
    logic [63:0]  flow_seq [FLOWS];
    logic [127:0] flow_h [FLOWS];
    bit           flow_open [FLOWS];
    int           flow_reclen [FLOWS];
    int           flow_done [FLOWS];
    logic [127:0] flow_ghash [FLOWS];
    logic [127:0] flow_cipher [FLOWS];
    logic [127:0] flow_stream [FLOWS];
    int           flow_stream_block [FLOWS];
    bit           flow_failed [FLOWS];
    bit           flow_exhausted [FLOWS];
    bit           flow_used [FLOWS];

    // Descriptors waiting to be accepted
    logic [127:0] pend_desc [$];
    int           pend_flow [$];
    int           pend_length [$];
    logic [63:0]  pend_address [$];
    bit           pend_pay_error [$];
    int           pend_count [$];
    bit           pend_user [$];
    bit           pend_tag [$];
    bit           pend_window [$];
    logic [383:0] pend_snap_value [$];
    logic [383:0] pend_snap_mask [$];
    logic [7:0]   pend_bytes [$];
    bit           dsc_presenting;
    bit           dsc_hold_in_reset;

    // Record receiver
    int           exp_count [$];
    int           exp_length [$];
    bit           exp_user [$];
    bit           exp_tag [$];
    bit           exp_window [$];
    logic [7:0]   exp_bytes [$];
    int           rx_offset;
    longint       fragments_received;
    longint       window_first;
    longint       window_last;
    longint       window_payload;
    int           window_tags;
    bit           window_open;

    // DMA engine
    logic [63:0]  dma_exp_address [$];
    int           dma_exp_length [$];
    bit           dma_exp_error [$];
    int           dma_exp_offset;
    logic [63:0]  answer_address [$];
    int           answer_length [$];
    longint       answer_due [$];
    bit           answer_error [$];
    int           answer_beat;
    bit           pay_presenting;
    logic [127:0] pay_data;
    logic [15:0]  pay_keep;
    bit           pay_last;
    bit           pay_user;
    int           pay_wait;
    int           pay_beat_now;

    // Context store
    logic [895:0] store_entry [logic [31:0]];
    bit           store_fill_error [logic [31:0]];
    logic [6:0]   store_fill_beats [logic [31:0]];
    bit           store_fill_zero [logic [31:0]];
    bit           store_fill_counted;
    bit           store_answer_error [logic [31:0]];
    int           store_beats_left;
    logic [31:0]  store_wb_flow;
    logic [383:0] store_wb_data;
    int           response_kind [$];
    logic [31:0]  response_flow [$];
    longint       response_due [$];
    int           response_beat;
    bit           fil_presenting;
    logic [127:0] fil_data;
    bit           fil_error;
    bit           fil_fire_now;
    int           fills;
    int           flow_fills [logic [31:0]];
    int           writebacks;
    int           window_fills;
    int           fill_beat_now;
    int           wb_beat_now;
    bit           wb_strict;
    logic [31:0]  snap_flow [$];
    logic [383:0] snap_value [$];
    logic [383:0] snap_mask [$];

    // Counters as software should read them
    int unsigned  exp_descriptors;
    int unsigned  exp_records;
    int unsigned  exp_read_errors;
    int unsigned  exp_refused;
    bit           enable_pending;
    longint       accepted_since_enable;

    // Traffic generator
    int           traffic_flows [$];
    bit           traffic_on;
    int           traffic_depth;
    int           traffic_min_fragment;
    int           traffic_max_fragment;
    int           traffic_min_record;
    int           traffic_max_record;

    function new(int unsigned seed);
      scenario_random = {32'h6a09e667, seed} ^ 64'h510e527f00000000;
      descriptor_random = scenario_random ^ 64'h1111;
      dma_random = scenario_random ^ 64'h2222;
      store_random = scenario_random ^ 64'h3333;
      receiver_random = scenario_random ^ 64'h4444;

      cycle = 0;
      errors = 0;
      dma_latency = 16;
      dma_ready_percent = 100;
      pay_bubble_percent = 0;
      fil_latency = 10;
      fil_ready_percent = 100;
      fil_bubble_percent = 0;
      out_ready_percent = 100;
      out_stall = 0;
      dsc_gap_percent = 0;

      for (int f = 0; f < FLOWS; f++) begin
        flow_id[f] = '0;
        flow_used[f] = 0;
        flow_open[f] = 0;
        flow_failed[f] = 0;
        flow_exhausted[f] = 0;
        flow_done[f] = 0;
        flow_reclen[f] = 0;
        flow_stream_block[f] = -1;
      end
      dsc_presenting = 0;
      dsc_hold_in_reset = 0;
      rx_offset = 0;
      fragments_received = 0;
      window_first = -1;
      window_last = -1;
      window_payload = 0;
      window_tags = 0;
      window_open = 0;
      dma_exp_offset = 0;
      answer_beat = 0;
      pay_presenting = 0;
      pay_data = '0;
      pay_keep = '0;
      pay_last = 0;
      pay_user = 0;
      pay_wait = 0;
      pay_beat_now = -1;
      store_beats_left = 0;
      store_wb_flow = '0;
      store_wb_data = '0;
      response_beat = 0;
      store_fill_counted = 0;
      fil_presenting = 0;
      fil_data = '0;
      fil_error = 0;
      fil_fire_now = 0;
      fills = 0;
      writebacks = 0;
      window_fills = 0;
      fill_beat_now = -1;
      wb_beat_now = -1;
      wb_strict = 0;
      exp_descriptors = 0;
      exp_records = 0;
      exp_read_errors = 0;
      exp_refused = 0;
      enable_pending = 1;
      accepted_since_enable = 0;
      traffic_on = 0;
      traffic_depth = 3;
      traffic_min_fragment = 16;
      traffic_max_fragment = 256;
      traffic_min_record = 64;
      traffic_max_record = 512;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 20)
        $display("CHECK FAILED at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    endfunction

    function int random_range(int low, int high);
      return low + int'(random_step(scenario_random) % (high - low + 1));
    endfunction

    function logic [63:0] random64();
      return {random_step(scenario_random), random_step(scenario_random)};
    endfunction

    // -------------------------------------------------------------------------
    // Flows and record framing

    function logic [895:0] context_entry(int f);
      logic [895:0] entry;
      entry = '0;
      entry[0 * 64 +: 64] = flow_key[f][255:192];
      entry[1 * 64 +: 64] = flow_key[f][191:128];
      entry[2 * 64 +: 64] = flow_key[f][127:64];
      entry[3 * 64 +: 64] = flow_key[f][63:0];
      entry[4 * 64 +: 64] = flow_h[f][127:64];
      entry[5 * 64 +: 64] = flow_h[f][63:0];
      entry[6 * 64 +: 64] = flow_iv[f][95:32];
      entry[7 * 64 +: 64] = {flow_iv[f][31:0], 31'h0, flow_aes256[f]};
      entry[8 * 64 +: 64] = flow_seq[f];
      return entry;
    endfunction

    function void draw_keys(int f);
      flow_key[f] = {random64(), random64(), random64(), random64()};
      flow_iv[f] = {random64(), random_step(scenario_random)};
    endfunction

    // A new context as software writes it into the store
    function void new_flow(int f, logic [31:0] id, bit aes256);
      flow_id[f] = id;
      flow_aes256[f] = aes256;
      draw_keys(f);
      flow_seq[f] = random64();
      flow_h[f] = txg_tb_crypto::aes_encrypt(flow_key[f], aes256, '0);
      flow_open[f] = 0;
      flow_done[f] = 0;
      flow_reclen[f] = 0;
      flow_failed[f] = 0;
      flow_exhausted[f] = 0;
      flow_stream_block[f] = -1;
      flow_used[f] = 1;
      store_entry[id] = context_entry(f);
      store_fill_error[id] = 0;
    endfunction

    function void new_flow_at(int f, logic [31:0] id, bit aes256, logic [63:0] seq);
      new_flow(f, id, aes256);
      flow_seq[f] = seq;
      store_entry[id] = context_entry(f);
    endfunction

    // Software's part of a rekey, once a flush with invalidate has read done. The flow's
    // earlier snapshots are dropped, so a late write-back of the old state fails.
    function void rekey_flow(int f);
      if (flow_open[f])
        fail($sformatf("bench: rekey of flow %0d with a record open", f));
      draw_keys(f);
      flow_seq[f] = '0;
      flow_h[f] = txg_tb_crypto::aes_encrypt(flow_key[f], flow_aes256[f], '0);
      flow_done[f] = 0;
      flow_failed[f] = 0;
      flow_exhausted[f] = 0;
      flow_stream_block[f] = -1;
      store_entry[flow_id[f]] = context_entry(f);
      store_fill_error[flow_id[f]] = 0;
      for (int i = snap_flow.size() - 1; i >= 0; i--)
        if (snap_flow[i] == flow_id[f]) begin
          snap_flow.delete(i);
          snap_value.delete(i);
          snap_mask.delete(i);
        end
    endfunction

    // After a core reset without a flush, software rewrites every context it uses
    function void rewrite_flows();
      for (int f = 0; f < FLOWS; f++) begin
        if (flow_used[f]) begin
          flow_open[f] = 0;
          flow_done[f] = 0;
          flow_failed[f] = 0;
          flow_exhausted[f] = 0;
          flow_stream_block[f] = -1;
          store_entry[flow_id[f]] = context_entry(f);
          store_fill_error[flow_id[f]] = 0;
        end
      end
      snap_flow.delete();
      snap_value.delete();
      snap_mask.delete();
    endfunction

    function logic [127:0] counter_block(int f, int counter);
      return {flow_iv[f] ^ {32'h0, flow_seq[f]}, counter[31:0]};
    endfunction

    // Mutable banks 8 to 13 as the store should hold them after the fragment
    function void flow_snapshot(int f, output logic [383:0] value, output logic [383:0] mask);
      int k;
      logic [127:0] open_block;
      k = flow_done[f] % 16;
      for (int lane = 0; lane < 16; lane++)
        open_block[127 - 8 * lane -: 8] = (lane < k) ? flow_cipher[f][127 - 8 * lane -: 8]
                                                     : flow_stream[f][127 - 8 * lane -: 8];
      value = '0;
      mask = '0;
      value[0 +: 64] = flow_seq[f];
      mask[0 +: 64] = '1;
      value[64 +: 64] = {29'h0, flow_exhausted[f], flow_failed[f] | flow_exhausted[f], flow_open[f],
                         16'(flow_done[f]), 16'(flow_reclen[f])};
      mask[64 +: 64] = {48'hffffffffffff, flow_open[f] ? 16'hffff : 16'h0000};
      if (flow_open[f]) begin
        value[128 +: 64] = flow_ghash[f][127:64];
        value[192 +: 64] = flow_ghash[f][63:0];
        mask[128 +: 128] = '1;
        if (k != 0) begin
          value[256 +: 64] = open_block[127:64];
          value[320 +: 64] = open_block[63:0];
          mask[256 +: 128] = '1;
        end
      end
      if (flow_exhausted[f]) begin
        value[128 +: 256] = '0;
        mask[128 +: 256] = '1;
      end
    endfunction

    // Queue one descriptor and compute its output
    function void send_fragment(int f, int length, bit first, int reclen, bit pay_error = 0, bit window = 0);
      logic [63:0] address;
      logic [127:0] descriptor;
      logic [127:0] block;
      logic [127:0] tag;
      logic [7:0] cipher;
      logic [15:0] header_length;
      logic [383:0] value;
      logic [383:0] mask;
      logic [14:0] reclen_field;
      int offset;
      int block_index;
      int lane;
      int count;
      bit complete;
      bit exhausted;

      if (first && flow_open[f])
        fail($sformatf("bench: record opened on flow %0d while one is open", f));
      if (!first && !flow_open[f])
        fail($sformatf("bench: fragment on flow %0d without an open record", f));

      address = random64() >> 16;
      reclen_field = first ? 15'(reclen) : 15'(random_step(scenario_random));
      descriptor = {3'b000, reclen_field, first, 13'(length), address, flow_id[f]};
      count = 0;
      exhausted = flow_exhausted[f];

      if (first) begin
        flow_open[f] = 1;
        flow_reclen[f] = reclen;
        flow_done[f] = 0;
        flow_stream_block[f] = -1;
        header_length = 16'(reclen + 16);
        pend_bytes.push_back(8'h17);
        pend_bytes.push_back(8'h03);
        pend_bytes.push_back(8'h03);
        pend_bytes.push_back(header_length[15:8]);
        pend_bytes.push_back(header_length[7:0]);
        count += 5;
        flow_ghash[f] = txg_tb_crypto::gf_mult({8'h17, 8'h03, 8'h03, header_length, 88'h0}, flow_h[f]);
      end

      if (pay_error)
        flow_failed[f] = 1;

      // an exhausted flow sends zeros in place of every payload and tag byte
      if (exhausted) begin
        for (int i = 0; i < length; i++)
          pend_bytes.push_back(8'h00);
        count += length;
      end

      for (int i = 0; i < length && !exhausted; i++) begin
        offset = flow_done[f] + i;
        block_index = offset / 16;
        lane = offset % 16;
        if (block_index != flow_stream_block[f]) begin
          flow_stream[f] = txg_tb_crypto::aes_encrypt(flow_key[f], flow_aes256[f],
                                                      counter_block(f, block_index + 2));
          flow_stream_block[f] = block_index;
        end
        if (lane == 0)
          flow_cipher[f] = '0;
        cipher = memory_byte(address + 64'(i)) ^ flow_stream[f][127 - 8 * lane -: 8];
        flow_cipher[f][127 - 8 * lane -: 8] = cipher;
        pend_bytes.push_back(cipher);
        count++;
        if (lane == 15 || offset == flow_reclen[f] - 1)
          flow_ghash[f] = txg_tb_crypto::gf_mult(flow_ghash[f] ^ flow_cipher[f], flow_h[f]);
      end

      flow_done[f] += length;
      complete = flow_done[f] == flow_reclen[f];
      if (complete) begin
        block = {64'd40, 64'(8 * flow_reclen[f])};
        flow_ghash[f] = txg_tb_crypto::gf_mult(flow_ghash[f] ^ block, flow_h[f]);
        tag = flow_ghash[f] ^ txg_tb_crypto::aes_encrypt(flow_key[f], flow_aes256[f], counter_block(f, 1));
        if (flow_failed[f])
          tag = ~tag;
        if (exhausted)
          tag = '0;
        for (int b = 0; b < 16; b++)
          pend_bytes.push_back(tag[127 - 8 * b -: 8]);
        count += 16;
        if (flow_seq[f] == '1)
          flow_exhausted[f] = 1;
        flow_seq[f] = flow_seq[f] + 1;
        flow_open[f] = 0;
        flow_done[f] = 0;
        flow_stream_block[f] = -1;
      end

      flow_snapshot(f, value, mask);
      pend_desc.push_back(descriptor);
      pend_flow.push_back(f);
      pend_length.push_back(length);
      pend_address.push_back(address);
      pend_pay_error.push_back(pay_error);
      pend_count.push_back(count);
      pend_user.push_back(flow_failed[f] | exhausted);
      pend_tag.push_back(complete);
      pend_window.push_back(window);
      pend_snap_value.push_back(value);
      pend_snap_mask.push_back(mask);
    endfunction

    function int fills_of(int f);
      return flow_fills.exists(flow_id[f]) ? flow_fills[flow_id[f]] : 0;
    endfunction

    // The next fill of the flow returns an error on one beat, or on two with other_beat, so the flow
    // is failed and exhausted from its next fragment on (release 1.5; earlier releases left it failed
    // only). With zero_data the errored beats carry zeros, which the slice keeps: on beat 4 the
    // sequence number restarts at 0.
    function void set_fill_error(int f, int beat = 3, bit zero_data = 0, int other_beat = -1);
      store_fill_error[flow_id[f]] = 1;
      store_fill_beats[flow_id[f]] = 7'(1 << beat) | (other_beat >= 0 ? 7'(1 << other_beat) : 7'd0);
      store_fill_zero[flow_id[f]] = zero_data;
      flow_failed[f] = 1;
      flow_exhausted[f] = 1;
      if (zero_data && store_fill_beats[flow_id[f]][4]) begin
        if (flow_open[f])
          fail($sformatf("bench: zero bank 9 for flow %0d with a record open", f));
        flow_seq[f] = '0;
      end
    endfunction

    // The store answers the flow's next write-back with fil_rsp_err, which must fail nothing
    function void set_answer_error(int f);
      store_answer_error[flow_id[f]] = 1;
    endfunction

    function void send_record(int f, int reclen, int min_fragment, int max_fragment, bit window = 0);
      int left;
      int length;
      left = reclen;
      while (left > 0) begin
        length = random_range(min_fragment, max_fragment);
        if (length > left)
          length = left;
        send_fragment(f, length, left == reclen, reclen, 0, window);
        left -= length;
      end
    endfunction

    function void traffic_step();
      int f;
      int length;
      int reclen;
      f = traffic_flows[random_range(0, traffic_flows.size() - 1)];
      length = random_range(traffic_min_fragment, traffic_max_fragment);
      if (!flow_open[f]) begin
        reclen = random_range(traffic_min_record, traffic_max_record);
        send_fragment(f, (length > reclen) ? reclen : length, 1, reclen);
      end else begin
        if (length > flow_reclen[f] - flow_done[f])
          length = flow_reclen[f] - flow_done[f];
        send_fragment(f, length, 0, 0);
      end
    endfunction

    // Send fragments until every record on the traffic flows is complete
    function void close_records();
      traffic_on = 0;
      foreach (traffic_flows[i])
        if (flow_open[traffic_flows[i]])
          send_fragment(traffic_flows[i], flow_reclen[traffic_flows[i]] - flow_done[traffic_flows[i]], 0, 0);
    endfunction

    function bit idle();
      return pend_desc.size() == 0 && exp_count.size() == 0 && answer_address.size() == 0
             && !pay_presenting && response_kind.size() == 0 && store_beats_left == 0 && !fil_presenting;
    endfunction

    // -------------------------------------------------------------------------
    // Descriptor source

    function void accept_descriptor();
      int count;
      if (enable_pending)
        fail("descriptor accepted before CONTROL[0] was written after a core reset");
      accepted_since_enable++;
      exp_descriptors++;
      count = pend_count.pop_front();
      exp_count.push_back(count);
      exp_length.push_back(pend_length[0]);
      exp_user.push_back(pend_user.pop_front());
      exp_tag.push_back(pend_tag.pop_front());
      exp_window.push_back(pend_window.pop_front());
      for (int i = 0; i < count; i++)
        exp_bytes.push_back(pend_bytes.pop_front());
      if (pend_length[0] > 0) begin
        dma_exp_address.push_back(pend_address[0]);
        dma_exp_length.push_back(pend_length[0]);
        dma_exp_error.push_back(pend_pay_error[0]);
      end
      if (pend_pay_error[0])
        exp_read_errors++;
      snap_flow.push_back(flow_id[pend_flow[0]]);
      snap_value.push_back(pend_snap_value.pop_front());
      snap_mask.push_back(pend_snap_mask.pop_front());
      if (snap_flow.size() > 512) begin
        void'(snap_flow.pop_front());
        void'(snap_value.pop_front());
        void'(snap_mask.pop_front());
      end
      void'(pend_desc.pop_front());
      void'(pend_flow.pop_front());
      void'(pend_length.pop_front());
      void'(pend_address.pop_front());
      void'(pend_pay_error.pop_front());
    endfunction

    function void clear_pending();
      pend_desc.delete();
      pend_flow.delete();
      pend_length.delete();
      pend_address.delete();
      pend_pay_error.delete();
      pend_count.delete();
      pend_user.delete();
      pend_tag.delete();
      pend_window.delete();
      pend_snap_value.delete();
      pend_snap_mask.delete();
      pend_bytes.delete();
      dsc_presenting = 0;
    endfunction

    // One falling edge: what to drive, and whether the slice takes it at the next rising edge
    function void descriptor_cycle(bit in_reset, logic ready, output logic valid, output logic [127:0] data);
      if (in_reset && !dsc_hold_in_reset) begin
        dsc_presenting = 0;
        valid = 0;
        data = '0;
        return;
      end
      if (!dsc_presenting && pend_desc.size() > 0 && !chance(descriptor_random, dsc_gap_percent))
        dsc_presenting = 1;
      if (pend_desc.size() == 0)
        dsc_presenting = 0;
      valid = dsc_presenting;
      data = dsc_presenting ? pend_desc[0] : {4{random_step(descriptor_random)}};
      if (dsc_presenting && ready === 1'b1 && !in_reset) begin
        accept_descriptor();
        dsc_presenting = 0;
      end
    endfunction

    // -------------------------------------------------------------------------
    // DMA engine

    function void dma_reset();
      dma_exp_address.delete();
      dma_exp_length.delete();
      dma_exp_error.delete();
      dma_exp_offset = 0;
      answer_address.delete();
      answer_length.delete();
      answer_due.delete();
      answer_error.delete();
      answer_beat = 0;
      pay_presenting = 0;
      pay_wait = 0;
    endfunction

    function void take_dma_request(logic [95:0] request);
      logic [63:0] address;
      int length;
      bit error;
      address = request[63:0];
      length = int'(request[72:64]);
      if (request[95:73] != 0)
        fail($sformatf("DMA request with nonzero bits [95:73]: %h", request));
      if (length < 1 || length > 256)
        fail($sformatf("DMA request length %0d outside 1 to 256", length));
      if (dma_exp_address.size() == 0) begin
        fail($sformatf("DMA request %h+%0d with no fragment outstanding", address, length));
        return;
      end
      if (address != dma_exp_address[0] + 64'(dma_exp_offset) || dma_exp_offset + length > dma_exp_length[0])
        fail($sformatf("DMA request %h+%0d, expected from %h with %0d of %0d bytes left",
                       address, length, dma_exp_address[0] + 64'(dma_exp_offset),
                       dma_exp_length[0] - dma_exp_offset, dma_exp_length[0]));
      error = dma_exp_error[0] && dma_exp_offset == 0;
      dma_exp_offset += length;
      if (dma_exp_offset >= dma_exp_length[0]) begin
        void'(dma_exp_address.pop_front());
        void'(dma_exp_length.pop_front());
        void'(dma_exp_error.pop_front());
        dma_exp_offset = 0;
      end
      answer_address.push_back(address);
      answer_length.push_back(length);
      answer_due.push_back(cycle + longint'(dma_latency));
      answer_error.push_back(error);
    endfunction

    function void payload_cycle(logic ready, bit check_wait);
      int left;
      pay_beat_now = -1;
      if (!pay_presenting && answer_address.size() > 0 && answer_due[0] <= cycle
          && !chance(dma_random, pay_bubble_percent)) begin
        pay_presenting = 1;
        left = answer_length[0] - 16 * answer_beat;
        for (int lane = 0; lane < 16; lane++)
          pay_data[8 * lane +: 8] = (lane < left)
                                    ? memory_byte(answer_address[0] + 64'(16 * answer_beat + lane))
                                    : 8'(random_step(dma_random));
        pay_keep = (left >= 16) ? 16'hffff : 16'((32'h1 << left) - 1);
        pay_last = left <= 16;
        pay_user = answer_error[0] && answer_beat == 0;
      end

      if (pay_presenting && ready === 1'b1) begin
        pay_beat_now = answer_beat;
        pay_wait = 0;
        if (pay_last) begin
          void'(answer_address.pop_front());
          void'(answer_length.pop_front());
          void'(answer_due.pop_front());
          void'(answer_error.pop_front());
          answer_beat = 0;
        end else begin
          answer_beat++;
        end
      end else if (pay_presenting) begin
        pay_wait++;
        if (pay_wait == 2 && check_wait)
          fail("payload beat waited two cycles in a row on pay_tready");
      end
    endfunction

    // -------------------------------------------------------------------------
    // Context store

    function void check_writeback(logic [31:0] flow, logic [383:0] data);
      int newest;
      newest = -1;
      for (int i = snap_flow.size() - 1; i >= 0; i--) begin
        if (snap_flow[i] == flow) begin
          if (newest < 0)
            newest = i;
          if (((data ^ snap_value[i]) & snap_mask[i]) == 0) begin
            if (i != newest && wb_strict)
              fail($sformatf("write-back of flow %h during a flush holds an older state", flow));
            return;
          end
        end
      end
      if (newest < 0)
        fail($sformatf("write-back of flow %h, which has no fragment since its context was written", flow));
      else
        fail($sformatf("write-back of flow %h: banks 13 to 8 %h, expected %h under mask %h",
                       flow, data, snap_value[newest], snap_mask[newest]));
    endfunction

    function void take_store_beat(logic [127:0] beat);
      logic [31:0] flow;
      logic [895:0] entry;
      if (store_beats_left > 0) begin
        store_wb_data[128 * (3 - store_beats_left) +: 128] = beat;
        wb_beat_now = 4 - store_beats_left;
        store_beats_left--;
        if (store_beats_left == 0) begin
          entry = store_entry[store_wb_flow];
          entry[8 * 64 +: 384] = store_wb_data;
          store_entry[store_wb_flow] = entry;
          writebacks++;
          check_writeback(store_wb_flow, store_wb_data);
          response_kind.push_back(2);
          response_flow.push_back(store_wb_flow);
          response_due.push_back(cycle + longint'(fil_latency));
        end
        return;
      end

      flow = beat[31:0];
      wb_beat_now = 0;
      if (beat[127:34] != 0)
        fail($sformatf("context request header with nonzero bits [127:34]: %h", beat));
      if (!store_entry.exists(flow)) begin
        fail($sformatf("context request for flow %h, which software never wrote", flow));
        store_entry[flow] = '0;
        store_fill_error[flow] = 0;
      end
      case (beat[33:32])
        2'd1: begin
          fills++;
          flow_fills[flow] = flow_fills.exists(flow) ? flow_fills[flow] + 1 : 1;
          if (window_open)
            window_fills++;
          response_kind.push_back(1);
          response_flow.push_back(flow);
          response_due.push_back(cycle + longint'(fil_latency));
        end
        2'd2: begin
          store_wb_flow = flow;
          store_beats_left = 3;
        end
        default: fail($sformatf("context request with opcode %0d", beat[33:32]));
      endcase
    endfunction

    function void store_reset();
      store_beats_left = 0;
      response_kind.delete();
      response_flow.delete();
      response_due.delete();
      response_beat = 0;
      store_fill_counted = 0;
      fil_presenting = 0;
      fil_error = 0;
    endfunction

    function void store_cycle(logic ready);
      logic [895:0] entry;
      fill_beat_now = -1;
      fil_fire_now = 0;
      if (!fil_presenting && response_kind.size() > 0 && response_due[0] <= cycle
          && !chance(store_random, fil_bubble_percent)) begin
        fil_presenting = 1;
        fil_error = 0;
        if (response_kind[0] == 1) begin
          entry = store_entry[response_flow[0]];
          fil_data = entry[128 * response_beat +: 128];
          fil_error = store_fill_error[response_flow[0]] && store_fill_beats[response_flow[0]][response_beat];
          if (fil_error && store_fill_zero[response_flow[0]])
            fil_data = '0;
        end else begin
          fil_data = {4{random_step(store_random)}};
          fil_error = store_answer_error.exists(response_flow[0]);
        end
      end

      if (fil_presenting && ready === 1'b1) begin
        fil_fire_now = 1;
        // A failed fill counts once in READ_ERRORS, however many of its beats erred. An errored
        // write-back answer is not a read error.
        if (fil_error && response_kind[0] == 1) begin
          if (!store_fill_counted)
            exp_read_errors++;
          store_fill_counted = 1;
          store_fill_beats[response_flow[0]] &= ~7'(1 << response_beat);
          if (store_fill_beats[response_flow[0]] == 0)
            store_fill_error[response_flow[0]] = 0;
        end
        if (fil_error && response_kind[0] == 2)
          store_answer_error.delete(response_flow[0]);
        if (response_kind[0] == 1) begin
          fill_beat_now = response_beat;
          response_beat++;
        end
        if (response_kind[0] == 2 || response_beat == 7) begin
          void'(response_kind.pop_front());
          void'(response_flow.pop_front());
          void'(response_due.pop_front());
          response_beat = 0;
          store_fill_counted = 0;
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // Record receiver

    function void receiver_reset();
      exp_count.delete();
      exp_length.delete();
      exp_user.delete();
      exp_tag.delete();
      exp_window.delete();
      exp_bytes.delete();
      rx_offset = 0;
    endfunction

    function string hex_bytes(logic [7:0] values [$]);
      string text;
      text = "";
      foreach (values[i])
        text = {text, $sformatf("%02x", values[i])};
      return text;
    endfunction

    function void take_output_beat(logic [127:0] data, logic [15:0] keep, logic last, logic user);
      int remaining;
      int lanes;
      logic [15:0] expected_keep;
      logic [7:0] expected [$];
      logic [7:0] received [$];
      bit expected_last;

      if (exp_count.size() == 0) begin
        fail($sformatf("output beat with no descriptor outstanding (keep %h, last %b)", keep, last));
        return;
      end
      if (rx_offset == 0 && exp_window[0] && window_first < 0)
        window_first = cycle;

      remaining = exp_count[0] - rx_offset;
      expected_last = remaining <= 16;
      lanes = expected_last ? remaining : 16;
      expected_keep = (lanes == 16) ? 16'hffff : 16'((32'h1 << lanes) - 1);
      if (keep !== expected_keep || last !== expected_last)
        fail($sformatf("fragment %0d at byte %0d of %0d: keep %h last %b, expected keep %h last %b",
                       fragments_received, rx_offset, exp_count[0], keep, last, expected_keep, expected_last));
      if (user !== exp_user[0])
        fail($sformatf("fragment %0d: out_tuser %b, expected %b", fragments_received, user, exp_user[0]));
      for (int lane = 0; lane < lanes; lane++) begin
        expected.push_back(exp_bytes[lane]);
        received.push_back(data[8 * lane +: 8]);
      end
      if (expected != received)
        fail($sformatf("fragment %0d at byte %0d of %0d: got %s, expected %s", fragments_received,
                       rx_offset, exp_count[0], hex_bytes(received), hex_bytes(expected)));
      for (int lane = 0; lane < lanes; lane++)
        void'(exp_bytes.pop_front());
      rx_offset += lanes;

      // a fragment cut short resynchronises on out_tlast, so one fault is reported once
      if (expected_last || last === 1'b1) begin
        for (int i = rx_offset; i < exp_count[0]; i++)
          void'(exp_bytes.pop_front());
        if (exp_window[0]) begin
          window_last = cycle;
          window_payload += longint'(exp_length[0]);
          window_tags += exp_tag[0];
        end
        if (exp_tag[0])
          exp_records++;
        void'(exp_count.pop_front());
        void'(exp_length.pop_front());
        void'(exp_user.pop_front());
        void'(exp_tag.pop_front());
        void'(exp_window.pop_front());
        rx_offset = 0;
        fragments_received++;
      end
    endfunction

    function bit receiver_ready();
      return !out_stall && chance(receiver_random, out_ready_percent);
    endfunction

  endclass

endpackage
