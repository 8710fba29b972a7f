// Key read port arbitration for one slot group
module msu_keyport
  import msu_pkg::*;
(
  input  logic [1:0]             resolver_read,
  input  logic [1:0]             resolver_second,
  input  logic [1:0]             resolver_urgent,
  input  logic [1:0][ADDR_W-1:0] resolver_addr,
  output logic [1:0]             resolver_grant,
  input  logic                   output_read,
  input  logic [1:0]             output_age,
  input  logic [ADDR_W-1:0]      output_addr,
  output logic                   output_grant,
  output logic                   ren,
  output logic [ADDR_W-1:0]      raddr
);

  // requests by class
  logic       output_late;
  logic       output_waited;
  logic       output_fresh;
  logic [1:0] resolver_root;
  logic       root_any;
  logic [1:0] resolver_pair;
  logic [1:0] resolver_first;

  assign output_late    = output_read & output_age[1];
  assign output_waited  = output_read & ~output_age[1] & output_age[0];
  assign output_fresh   = output_read & ~output_age[1] & ~output_age[0];
  assign resolver_root  = resolver_read & resolver_urgent;
  assign root_any       = |resolver_root;
  assign resolver_pair  = resolver_read & resolver_second & ~resolver_urgent;
  assign resolver_first = resolver_read & ~resolver_second & ~resolver_urgent;

  // Fixed priority, highest first. The root's tie goes ahead of every other tie,
  // because no FIFO covers a stall at the root, while a node below it has its
  // FIFOs to the root to run from.
  assign output_grant = output_late
                      | (output_waited & ~root_any & ~(|resolver_pair))
                      | (output_fresh & ~(|resolver_read));

  assign resolver_grant[0] = ~output_late & (resolver_root[0]
                           | (~root_any & (resolver_pair[0] | (resolver_first[0] & ~resolver_pair[1] & ~output_waited))));

  assign resolver_grant[1] = ~output_late & (resolver_root[1]
                           | (~root_any & ~resolver_pair[0] & (resolver_pair[1] | (resolver_first[1] & ~output_waited & ~resolver_first[0]))));

  // Every request is granted to someone, so ren needs no grant. In the address
  // select a late output read, known from flops, decides first. The root's reads
  // come next, and a new tie's first read follows the arbiter late in the cycle,
  // so the other classes from flops are settled apart and chosen last.
  logic              settled;
  logic [ADDR_W-1:0] settled_addr;
  logic [ADDR_W-1:0] first_addr;
  logic [ADDR_W-1:0] root_addr;

  assign settled      = (|resolver_pair) | output_waited;
  assign settled_addr = ~(|resolver_pair) ? output_addr
                      : resolver_pair[0] ? resolver_addr[0]
                      : resolver_addr[1];
  assign first_addr   = resolver_first[0] ? resolver_addr[0]
                      : resolver_first[1] ? resolver_addr[1]
                      : output_addr;
  assign root_addr    = resolver_root[0] ? resolver_addr[0] : resolver_addr[1];

  assign ren   = output_read | (|resolver_read);
  assign raddr = output_late ? output_addr
               : root_any ? root_addr
               : settled ? settled_addr : first_addr;

endmodule
