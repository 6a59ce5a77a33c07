// ============================================================================
// ktr_scoreboard_pkg.sv : expected slot state, keys and counters
// ============================================================================

package ktr_scoreboard_pkg;

  import ktr_pkg::*;
  import ktr_aes_pkg::*;

  typedef struct {
    bit              valid;
    bit [NSID_W-1:0] nsid;
    bit [GEN_W-1:0]  generation;
    int              count;
  } slot_t;

  typedef struct {
    key256_t         tweak_key;
    key256_t         data_key;
    bit [NSID_W-1:0] nsid;
  } key_set_t;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  slot_t       slot [TAGS];

  // Keys by tag and generation, so that a response can be checked against
  // whichever generation the block reports
  key_set_t    key_history  [int];
  bit [30*128-1:0] stream_cache [int];

  // Register file counters
  int unsigned expected_unsupported;
  int unsigned expected_release;
  int unsigned expected_cpl_tag;
  int unsigned expected_inj_good;
  int unsigned expected_inj_fail;

  function automatic int history_index(int tag, int generation);
    return tag * 256 + generation;
  endfunction

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Keys of earlier generations stay, for streams that are still running
  // when rst_n falls. A new COMMIT stages over them.
  function automatic void reset_core();
    for (int t = 0; t < TAGS; t++) begin
      slot[t].valid      = 1'b0;
      slot[t].nsid       = '0;
      slot[t].generation = '0;
      slot[t].count      = 0;
    end
  endfunction

  function automatic void clear_counts();
    for (int t = 0; t < TAGS; t++)
      slot[t].count = 0;
  endfunction

  function automatic void reset_counters();
    expected_unsupported = 0;
    expected_release     = 0;
    expected_cpl_tag     = 0;
    expected_inj_good    = 0;
    expected_inj_fail    = 0;
  endfunction

  // --------------------------------------------------------------------------
  // Slot updates
  // --------------------------------------------------------------------------

  // Keys of the generation that the next COMMIT of a tag will create
  function automatic void stage_keys(int tag, int generation, bit [NSID_W-1:0] nsid,
                                     key256_t tweak_key, key256_t data_key);
    key_set_t entry;
    int       index;
    entry.tweak_key = tweak_key;
    entry.data_key  = data_key;
    entry.nsid      = nsid;
    index = history_index(tag, generation % 256);
    key_history[index] = entry;
    if (stream_cache.exists(2 * index))
      stream_cache.delete(2 * index);
    if (stream_cache.exists(2 * index + 1))
      stream_cache.delete(2 * index + 1);
  endfunction

  function automatic void commit(int tag, bit [NSID_W-1:0] nsid);
    slot[tag].valid      = 1'b1;
    slot[tag].nsid       = nsid;
    slot[tag].generation = slot[tag].generation + 1;
    expected_inj_good++;
  endfunction

  function automatic void invalidate(int tag);
    slot[tag].valid      = 1'b0;
    slot[tag].generation = slot[tag].generation + 1;
  endfunction

  function automatic void invalidate_all();
    for (int t = 0; t < TAGS; t++)
      invalidate(t);
  endfunction

  // --------------------------------------------------------------------------
  // Lookups and releases
  // --------------------------------------------------------------------------

  // Outcome of a lookup against the state as it stands, without effect
  function automatic int predict(int tag, bit [NSID_W-1:0] nsid);
    if (tag >= TAGS)
      return ST_UNSUPPORTED;
    if (!slot[tag].valid)
      return ST_INVALID;
    if (slot[tag].nsid != nsid)
      return ST_NSID;
    if (slot[tag].count >= 65535)
      return ST_COUNT;
    return ST_OK;
  endfunction

  function automatic void count_lookup(int tag);
    slot[tag].count++;
  endfunction

  function automatic void release_tag(int tag);
    if (tag >= TAGS)
      expected_cpl_tag++;
    else if (slot[tag].count == 0)
      expected_release++;
    else
      slot[tag].count--;
  endfunction

  // --------------------------------------------------------------------------
  // Expected streams
  // --------------------------------------------------------------------------

  function automatic bit has_keys(int tag, int generation);
    return key_history.exists(history_index(tag, generation));
  endfunction

  // The cache holds streams packed, one round key per 128 bits
  function automatic stream_t expected_stream(int tag, int generation, bit read);
    int              index;
    key_set_t        keys;
    stream_t         stream;
    bit [30*128-1:0] packed_stream;
    index = 2 * history_index(tag, generation) + int'(read);
    if (stream_cache.exists(index)) begin
      packed_stream = stream_cache[index];
      for (int i = 0; i < 30; i++)
        stream[i] = packed_stream[128 * i +: 128];
    end else begin
      keys   = key_history[history_index(tag, generation)];
      stream = aes_model::stream(keys.tweak_key, keys.data_key, read);
      for (int i = 0; i < 30; i++)
        packed_stream[128 * i +: 128] = stream[i];
      stream_cache[index] = packed_stream;
    end
    return stream;
  endfunction

endpackage
