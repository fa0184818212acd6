// Build size of the packet buffer.
package pktbuf_config_pkg;

  localparam int BANKS = 4;   // banks per slice, legal 2 to 4

endpackage
