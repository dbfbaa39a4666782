// Shared sizes, field layouts and hash functions of the snooping engine.
package dse_pkg;

  // SIZING
  localparam int STASH_DEPTH = 4;          // pending-learn queue, 4 to 16
  localparam int KICK_LIMIT = 8;           // cuckoo kicks before an entry parks
  localparam int STASH_INDEX_BITS = $clog2(STASH_DEPTH);
  localparam int STASH_COUNT_BITS = $clog2(STASH_DEPTH + 1);

  // KEYS AND BINDINGS
  localparam int KEY_BITS = 78;
  localparam int ADDR_BITS = 64;
  localparam int EXPIRY_BITS = 16;
  localparam int BUCKET_BITS = 8;
  localparam int BUCKETS = 256;
  localparam int LOOKUP_LATENCY = 6;

  typedef logic [KEY_BITS-1:0] key_t;
  typedef logic [ADDR_BITS-1:0] addr_t;
  typedef logic [EXPIRY_BITS-1:0] expiry_t;
  typedef logic [BUCKET_BITS-1:0] bucket_t;

  typedef struct packed {
    logic valid;
    key_t key;
    addr_t addr;
    expiry_t expiry;
    logic never_expires;
  } binding_t;

  // 256x128 word: valid, key, address bits 63 to 15
  // 256x32 word: address bits 14 to 0, expiry, never-expires
  localparam int WIDE_BITS = 128;
  localparam int NARROW_BITS = 32;

  function automatic logic [WIDE_BITS-1:0] wide_word(binding_t b);
    return {b.valid, b.key, b.addr[63:15]};
  endfunction

  function automatic logic [NARROW_BITS-1:0] narrow_word(binding_t b);
    return {b.addr[14:0], b.expiry, b.never_expires};
  endfunction

  function automatic binding_t binding_of(logic [WIDE_BITS-1:0] wide, logic [NARROW_BITS-1:0] narrow);
    binding_t b;
    b.valid = wide[127];
    b.key = wide[126:49];
    b.addr = {wide[48:0], narrow[31:17]};
    b.expiry = narrow[16:1];
    b.never_expires = narrow[0];
    return b;
  endfunction

  // BUCKET HASHES
  // Way 0 folds the key's bytes. Way 1 folds them rotated by their position
  // after mixing each bit with the one three places up, so that the parities
  // of the two indexes are independent and every bucket pair can occur.
  function automatic bucket_t hash_way0(key_t key);
    logic [79:0] padded;
    bucket_t h;
    padded = {2'b00, key};
    h = '0;
    for (int i = 0; i < 10; i++) begin
      h = h ^ padded[8*i +: 8];
    end
    return h;
  endfunction

  function automatic bucket_t hash_way1(key_t key);
    logic [79:0] mixed;
    logic [15:0] doubled;
    bucket_t h;
    mixed = {2'b00, key} ^ {5'b00000, key[77:3]};
    h = '0;
    for (int i = 0; i < 10; i++) begin
      doubled = {mixed[8*i +: 8], mixed[8*i +: 8]};
      h = h ^ doubled[(8 - (i % 8)) +: 8];
    end
    return h;
  endfunction

  // FRAMES
  localparam int BEAT_BYTES = 32;
  localparam int FRAME_BEATS = 64;
  localparam int MAX_FRAME_BYTES = 2048;

  typedef struct packed {
    logic sof;
    logic dir;
    logic [4:0] port;
    logic [11:0] svid;
    logic [11:0] cvid;
  } tuser_t;

  // LEARN REQUESTS FROM THE FRAME PATH
  typedef enum logic {
    OP_LEARN = 1'b0,
    OP_REMOVE = 1'b1
  } learn_op_t;

  typedef struct packed {
    learn_op_t op;
    key_t key;
    addr_t addr;
    addr_t addr2;
    logic addr2_valid;
    logic [31:0] lease;                   // seconds, all ones for infinite
  } learn_req_t;

  // CONFIGURATION FROM THE REGISTERS
  typedef struct packed {
    logic insert_v4;
    logic insert_v6;
    logic opt82_pass;
    logic learn;
    logic aging;
    logic [35:0] prescale;
    logic [2:0] tick_shift;
    logic [15:0] sweep_rate;
    logic [14:0] lease_clamp;
    logic [127:0] remote_id;              // byte 0 in [127:120]
    logic [4:0] remote_id_len;
  } config_t;

  // EVENTS TO THE COUNTERS, ONE PULSE EACH
  typedef struct packed {
    logic frames_in;
    logic frames_out;
    logic drop_oversize;
    logic drop_spoof;
    logic drop_opt82;
    logic drop_malformed;
    logic drop_refused;
    logic drop_cut;
  } frame_events_t;

  typedef struct packed {
    logic learn;
    logic renewal;
    logic refusal;
    logic removal;
    logic eviction;
    logic lookup;
    logic hit;
  } table_events_t;

  typedef struct packed {
    logic clearing;
    logic [4:0] stash_used;
    logic [4:0] parked;
    logic [15:0] time_base;
  } status_t;

endpackage
