// Top bench shared state
package top_bench_pkg;

  typedef struct packed {
    logic [7:0]   index;
    logic [127:0] data;
  } ingress_word_t;

  typedef struct packed {
    logic         first;
    logic [127:0] data;
  } egress_word_t;

  // Words each slice stand-in sends, and the words it took from the top
  ingress_word_t ingress_queue [8][$];
  egress_word_t  egress_log [8][$];

  // Line and MAC word spacing in ps, and the state of each channel's domains
  int unsigned ingress_period_ps [8];
  int unsigned egress_period_ps [8];
  bit          line_up [8];
  bit          mac_up [8];

  // Slice events still to send: delimiter, burst end, overflow
  int unsigned event_requests [8][3];

  // Configuration as the slices see it
  bit [7:0]    seen_enable;
  bit [7:0]    seen_rate_10g;
  bit [3:0]    seen_threshold [8];

endpackage
