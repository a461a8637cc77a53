# =============================================================================
# b1_ports.txt   B0 nets and pins of the B1 cone's ports
# =============================================================================

# output REG: the register's output net, or a buffered copy of it
# flag ...:   the spare flip-flop that holds store_full_seen
# reuse:      a term of the cone that B0 already computes in the data cone
#             of a register, as an expression of the output buses
# merge:      a term of the cone that joins a register's next state, as an
#             expression of the output buses for the draw that places it

# port              role    object
free_count[0]       output  u_release.free_count[0]
free_count[1]       output  u_release.free_count[1]
free_count[2]       output  u_release.free_count[2]
free_count[3]       output  u_release.free_count[3]
free_count[4]       output  u_release.free_count[4]
free_count[5]       output  u_release.free_count[5]
free_count[6]       output  u_release.free_count[6]
free_count[7]       output  u_release.free_count[7]
free_count[8]       output  u_release.free_count[8]
free_count[9]       output  u_release.free_count[9]
free_count[10]      output  u_release.free_count[10]
pending[0]          output  u_ingress.pending[0]
pending[1]          output  u_ingress.pending[1]
pending[2]          output  u_ingress.pending[2]
pending[3]          output  u_ingress.pending[3]
pending[4]          output  u_ingress.pending[4]
pending[5]          output  u_ingress.pending[5]
pending[6]          output  u_ingress.pending[6]
pending[7]          output  u_ingress.pending[7]
pending[8]          output  u_ingress.pending[8]
pending[9]          output  u_ingress.pending[9]
pending[10]         output  u_ingress.pending[10]
access_addr[0]      output  u_regs.access_addr[0]
access_addr[1]      output  u_regs.access_addr[1]
access_addr[2]      output  u_regs.access_addr[2]
access_addr[3]      output  u_regs.access_addr[3]
access_addr[4]      output  u_regs.access_addr[4]
access_addr[5]      output  u_regs.access_addr[5]
access_addr[6]      output  u_regs.access_addr[6]
access_addr[7]      output  u_regs.access_addr[7]
access_addr[8]      output  u_regs.access_addr[8]
access_addr[9]      output  u_regs.access_addr[9]
access_addr[10]     output  u_regs.access_addr[10]
access_addr[11]     output  u_regs.access_addr[11]
accessing           output  u_regs.accessing
access_write        output  u_regs.access_write
access_wdata_1      output  u_regs.access_wdata[1]
store_full_seen     flag    output
store_full_next     flag    data

# The ingress's admission test feeds desc_in_ready's next state, and the
# read decode of ID and STATUS those of read_data bits 3 and 0
full                reuse   u_ingress.desc_in_ready  !(free_count > pending)
address_0           reuse   u_regs.read_data[3]      access_addr == 0
address_1           reuse   u_regs.read_data[0]      access_addr == 1

# The flag's reset net is found from this register's reset, which is the
# synchronized core reset
-                   reset   u_regs.width_refused

# The terms ORed into the read data: STATUS[1] and ID[15:8] = 0xB1
term[0]             merge   u_regs.read_data[1]      accessing & (access_addr == 1) & store_full_seen
term[1]             merge   u_regs.read_data[8]      accessing & (access_addr == 0)
term[2]             merge   u_regs.read_data[12]     accessing & (access_addr == 0)
term[3]             merge   u_regs.read_data[13]     accessing & (access_addr == 0)
term[4]             merge   u_regs.read_data[15]     accessing & (access_addr == 0)
