# ==============================================================================
# mutants.txt: mutants of change request 1's privilege check
# ==============================================================================

# Each line holds a name and, after a tab, a sed expression that changes one
# thing in the patched rtl/vsu_ahb_slave.v.

# User-write term
user_write_stuck_0	s#wire user_write  = ahb_hwrite & ~ahb_hprot\[1\];#wire user_write  = 1'b0;#
user_write_stuck_1	s#wire user_write  = ahb_hwrite & ~ahb_hprot\[1\];#wire user_write  = 1'b1;#
hwrite_inverted	s#= ahb_hwrite & ~ahb_hprot\[1\];#= ~ahb_hwrite \& ~ahb_hprot[1];#
hprot1_inverted	s#= ahb_hwrite & ~ahb_hprot\[1\];#= ahb_hwrite \& ahb_hprot[1];#
hwrite_stuck_1	s#= ahb_hwrite & ~ahb_hprot\[1\];#= 1'b1 \& ~ahb_hprot[1];#
term_and_to_or	s#= ahb_hwrite & ~ahb_hprot\[1\];#= ahb_hwrite | ~ahb_hprot[1];#
term_and_to_xor	s#= ahb_hwrite & ~ahb_hprot\[1\];#= ahb_hwrite ^ ~ahb_hprot[1];#

# Protection bit read
hprot_bit_0	s#= ahb_hwrite & ~ahb_hprot\[1\];#= ahb_hwrite \& ~ahb_hprot[0];#
hprot_bit_2	s#= ahb_hwrite & ~ahb_hprot\[1\];#= ahb_hwrite \& ~ahb_hprot[2];#
hprot_bit_3	s#= ahb_hwrite & ~ahb_hprot\[1\];#= ahb_hwrite \& ~ahb_hprot[3];#

# Join into the refusal
join_dropped	s#| (hit_core & ~core_running) | user_write;#| (hit_core \& ~core_running);#
join_and_reset_term	s#| (hit_core & ~core_running) | user_write;#| (hit_core \& ~core_running) \& user_write;#
join_xor_reset_term	s#| (hit_core & ~core_running) | user_write;#| (hit_core \& ~core_running) ^ user_write;#
