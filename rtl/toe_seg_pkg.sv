// Segmenter records

package toe_seg_pkg;

  localparam int BEAT_BYTES = 32;
  localparam logic [9:0] NO_MARKER = 10'h3FF;

  // Descriptor of a response, carried by its first beat
  typedef struct packed {
    logic [9:0]  conn;
    logic [31:0] stag;
    logic [63:0] offset;
    logic [31:0] length;
  } desc_t;

  // One beat on its way to the control stage
  typedef struct packed {
    logic        valid;
    logic [3:0]  tid;
    logic [5:0]  count;
    logic        last;
    logic        first;
    logic        forced;
    logic        pad;
    logic        late;
    logic [1:0]  reserved;
  } front_t;

  // Context state owned by the control stage
  typedef struct packed {
    logic [5:0]   rcnt;
    logic [31:0]  left;
    logic [31:0]  seq;
    logic [13:0]  sadd;
    logic [63:0]  offset;
    logic [31:0]  stag;
    logic [9:0]   conn;
    logic [13:0]  plen;
    logic [1:0]   pad;
    logic [13:0]  clen;
    logic         lastseg;
    logic         pvalid;
    logic [8:0]   win;
    logic [13:0]  cpos;
    logic         mid;
    logic [13:0]  pcnt;
    logic [1:0]   pm;
    logic [9:0]   dz;
    logic         bad;
    logic         padding;
  } ctx_t;

  // Segment sizes from the sizing pipeline, with the next segment's when it is the last and fits
  typedef struct packed {
    logic [13:0] plen;
    logic [1:0]  pad;
    logic [13:0] clen;
    logic        lastseg;
    logic [13:0] tlen;
    logic        nfits;
    logic [13:0] nplen;
    logic [1:0]  npad;
    logic [13:0] nclen;
  } seg_t;

  // Smallest payload of a segment that is not the last, with a marker in every 512 bytes of its MSS
  function automatic logic [13:0] payload_floor(input logic [13:0] mss);
    logic [13:0] markers;
    markers = {9'd0, mss[13:9]} + ((mss[8:0] != 9'd0) ? 14'd1 : 14'd0);
    return (mss - 14'd20 - {markers[11:0], 2'd0}) & 14'h3FFC;
  endfunction

  // One output window leaving the control stage
  typedef struct packed {
    logic         valid;
    logic         beat_end;
    logic [3:0]   tid;
    logic [255:0] beat;
    logic [5:0]   shift;
    logic [4:0]   hstart;
    logic [5:0]   ulim;
    logic [6:0]   crc_lo;
    logic [5:0]   cw;
    logic [1:0]   pm;
    logic         mk;
    logic [4:0]   mpos;
    logic [15:0]  fp_prev;
    logic [15:0]  fp_new;
    logic [5:0]   keep;
    logic         first;
    logic [31:0]  stag;
    logic [63:0]  offset;
    logic [5:0]   kcov;
    logic         cen;
    logic         seg_last;
    logic [9:0]   conn;
    logic [31:0]  seq;
    logic         bad;
    logic         resp_end;
  } win_t;

  // One output beat after marker and header insertion
  typedef struct packed {
    logic         valid;
    logic [3:0]   tid;
    logic [255:0] data;
    logic [31:0]  crc_mask;
    logic [5:0]   keep;
    logic         first;
    logic         mk;
    logic [4:0]   mpos;
    logic [5:0]   kcov;
    logic         cen;
    logic         seg_last;
    logic [9:0]   conn;
    logic [31:0]  seq;
    logic         bad;
    logic         resp_end;
  } out_t;

endpackage
