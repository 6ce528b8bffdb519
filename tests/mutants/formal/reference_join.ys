# one read word a port for both copies of a bank, and each copy's ports held to its partner's
cd reference_miter
connect -set u_mutant_ring.g_bank[0].u_sram.u_bank.a_stored_word u_original_ring.g_bank[0].u_sram.u_bank.a_stored_word
connect -set u_mutant_ring.g_bank[0].u_sram.u_bank.b_stored_word u_original_ring.g_bank[0].u_sram.u_bank.b_stored_word
connect -set u_original_ring.g_bank[0].u_sram.u_bank.a_peer_write u_mutant_ring.g_bank[0].u_sram.u_bank.a_write
connect -set u_original_ring.g_bank[0].u_sram.u_bank.a_peer_read u_mutant_ring.g_bank[0].u_sram.u_bank.a_read
connect -set u_original_ring.g_bank[0].u_sram.u_bank.a_peer_addr u_mutant_ring.g_bank[0].u_sram.u_bank.A_ADDR
connect -set u_original_ring.g_bank[0].u_sram.u_bank.a_peer_din u_mutant_ring.g_bank[0].u_sram.u_bank.A_DIN
connect -set u_original_ring.g_bank[0].u_sram.u_bank.b_peer_write u_mutant_ring.g_bank[0].u_sram.u_bank.b_write
connect -set u_original_ring.g_bank[0].u_sram.u_bank.b_peer_read u_mutant_ring.g_bank[0].u_sram.u_bank.b_read
connect -set u_original_ring.g_bank[0].u_sram.u_bank.b_peer_addr u_mutant_ring.g_bank[0].u_sram.u_bank.B_ADDR
connect -set u_original_ring.g_bank[0].u_sram.u_bank.b_peer_din u_mutant_ring.g_bank[0].u_sram.u_bank.B_DIN
connect -set u_mutant_ring.g_bank[0].u_sram.u_bank.a_peer_write u_original_ring.g_bank[0].u_sram.u_bank.a_write
connect -set u_mutant_ring.g_bank[0].u_sram.u_bank.a_peer_read u_original_ring.g_bank[0].u_sram.u_bank.a_read
connect -set u_mutant_ring.g_bank[0].u_sram.u_bank.a_peer_addr u_original_ring.g_bank[0].u_sram.u_bank.A_ADDR
connect -set u_mutant_ring.g_bank[0].u_sram.u_bank.a_peer_din u_original_ring.g_bank[0].u_sram.u_bank.A_DIN
connect -set u_mutant_ring.g_bank[0].u_sram.u_bank.b_peer_write u_original_ring.g_bank[0].u_sram.u_bank.b_write
connect -set u_mutant_ring.g_bank[0].u_sram.u_bank.b_peer_read u_original_ring.g_bank[0].u_sram.u_bank.b_read
connect -set u_mutant_ring.g_bank[0].u_sram.u_bank.b_peer_addr u_original_ring.g_bank[0].u_sram.u_bank.B_ADDR
connect -set u_mutant_ring.g_bank[0].u_sram.u_bank.b_peer_din u_original_ring.g_bank[0].u_sram.u_bank.B_DIN
connect -set u_mutant_ring.g_bank[1].u_sram.u_bank.a_stored_word u_original_ring.g_bank[1].u_sram.u_bank.a_stored_word
connect -set u_mutant_ring.g_bank[1].u_sram.u_bank.b_stored_word u_original_ring.g_bank[1].u_sram.u_bank.b_stored_word
connect -set u_original_ring.g_bank[1].u_sram.u_bank.a_peer_write u_mutant_ring.g_bank[1].u_sram.u_bank.a_write
connect -set u_original_ring.g_bank[1].u_sram.u_bank.a_peer_read u_mutant_ring.g_bank[1].u_sram.u_bank.a_read
connect -set u_original_ring.g_bank[1].u_sram.u_bank.a_peer_addr u_mutant_ring.g_bank[1].u_sram.u_bank.A_ADDR
connect -set u_original_ring.g_bank[1].u_sram.u_bank.a_peer_din u_mutant_ring.g_bank[1].u_sram.u_bank.A_DIN
connect -set u_original_ring.g_bank[1].u_sram.u_bank.b_peer_write u_mutant_ring.g_bank[1].u_sram.u_bank.b_write
connect -set u_original_ring.g_bank[1].u_sram.u_bank.b_peer_read u_mutant_ring.g_bank[1].u_sram.u_bank.b_read
connect -set u_original_ring.g_bank[1].u_sram.u_bank.b_peer_addr u_mutant_ring.g_bank[1].u_sram.u_bank.B_ADDR
connect -set u_original_ring.g_bank[1].u_sram.u_bank.b_peer_din u_mutant_ring.g_bank[1].u_sram.u_bank.B_DIN
connect -set u_mutant_ring.g_bank[1].u_sram.u_bank.a_peer_write u_original_ring.g_bank[1].u_sram.u_bank.a_write
connect -set u_mutant_ring.g_bank[1].u_sram.u_bank.a_peer_read u_original_ring.g_bank[1].u_sram.u_bank.a_read
connect -set u_mutant_ring.g_bank[1].u_sram.u_bank.a_peer_addr u_original_ring.g_bank[1].u_sram.u_bank.A_ADDR
connect -set u_mutant_ring.g_bank[1].u_sram.u_bank.a_peer_din u_original_ring.g_bank[1].u_sram.u_bank.A_DIN
connect -set u_mutant_ring.g_bank[1].u_sram.u_bank.b_peer_write u_original_ring.g_bank[1].u_sram.u_bank.b_write
connect -set u_mutant_ring.g_bank[1].u_sram.u_bank.b_peer_read u_original_ring.g_bank[1].u_sram.u_bank.b_read
connect -set u_mutant_ring.g_bank[1].u_sram.u_bank.b_peer_addr u_original_ring.g_bank[1].u_sram.u_bank.B_ADDR
connect -set u_mutant_ring.g_bank[1].u_sram.u_bank.b_peer_din u_original_ring.g_bank[1].u_sram.u_bank.B_DIN
connect -set u_mutant_ring.g_bank[2].u_sram.u_bank.a_stored_word u_original_ring.g_bank[2].u_sram.u_bank.a_stored_word
connect -set u_mutant_ring.g_bank[2].u_sram.u_bank.b_stored_word u_original_ring.g_bank[2].u_sram.u_bank.b_stored_word
connect -set u_original_ring.g_bank[2].u_sram.u_bank.a_peer_write u_mutant_ring.g_bank[2].u_sram.u_bank.a_write
connect -set u_original_ring.g_bank[2].u_sram.u_bank.a_peer_read u_mutant_ring.g_bank[2].u_sram.u_bank.a_read
connect -set u_original_ring.g_bank[2].u_sram.u_bank.a_peer_addr u_mutant_ring.g_bank[2].u_sram.u_bank.A_ADDR
connect -set u_original_ring.g_bank[2].u_sram.u_bank.a_peer_din u_mutant_ring.g_bank[2].u_sram.u_bank.A_DIN
connect -set u_original_ring.g_bank[2].u_sram.u_bank.b_peer_write u_mutant_ring.g_bank[2].u_sram.u_bank.b_write
connect -set u_original_ring.g_bank[2].u_sram.u_bank.b_peer_read u_mutant_ring.g_bank[2].u_sram.u_bank.b_read
connect -set u_original_ring.g_bank[2].u_sram.u_bank.b_peer_addr u_mutant_ring.g_bank[2].u_sram.u_bank.B_ADDR
connect -set u_original_ring.g_bank[2].u_sram.u_bank.b_peer_din u_mutant_ring.g_bank[2].u_sram.u_bank.B_DIN
connect -set u_mutant_ring.g_bank[2].u_sram.u_bank.a_peer_write u_original_ring.g_bank[2].u_sram.u_bank.a_write
connect -set u_mutant_ring.g_bank[2].u_sram.u_bank.a_peer_read u_original_ring.g_bank[2].u_sram.u_bank.a_read
connect -set u_mutant_ring.g_bank[2].u_sram.u_bank.a_peer_addr u_original_ring.g_bank[2].u_sram.u_bank.A_ADDR
connect -set u_mutant_ring.g_bank[2].u_sram.u_bank.a_peer_din u_original_ring.g_bank[2].u_sram.u_bank.A_DIN
connect -set u_mutant_ring.g_bank[2].u_sram.u_bank.b_peer_write u_original_ring.g_bank[2].u_sram.u_bank.b_write
connect -set u_mutant_ring.g_bank[2].u_sram.u_bank.b_peer_read u_original_ring.g_bank[2].u_sram.u_bank.b_read
connect -set u_mutant_ring.g_bank[2].u_sram.u_bank.b_peer_addr u_original_ring.g_bank[2].u_sram.u_bank.B_ADDR
connect -set u_mutant_ring.g_bank[2].u_sram.u_bank.b_peer_din u_original_ring.g_bank[2].u_sram.u_bank.B_DIN
connect -set u_mutant_ring.g_bank[3].u_sram.u_bank.a_stored_word u_original_ring.g_bank[3].u_sram.u_bank.a_stored_word
connect -set u_mutant_ring.g_bank[3].u_sram.u_bank.b_stored_word u_original_ring.g_bank[3].u_sram.u_bank.b_stored_word
connect -set u_original_ring.g_bank[3].u_sram.u_bank.a_peer_write u_mutant_ring.g_bank[3].u_sram.u_bank.a_write
connect -set u_original_ring.g_bank[3].u_sram.u_bank.a_peer_read u_mutant_ring.g_bank[3].u_sram.u_bank.a_read
connect -set u_original_ring.g_bank[3].u_sram.u_bank.a_peer_addr u_mutant_ring.g_bank[3].u_sram.u_bank.A_ADDR
connect -set u_original_ring.g_bank[3].u_sram.u_bank.a_peer_din u_mutant_ring.g_bank[3].u_sram.u_bank.A_DIN
connect -set u_original_ring.g_bank[3].u_sram.u_bank.b_peer_write u_mutant_ring.g_bank[3].u_sram.u_bank.b_write
connect -set u_original_ring.g_bank[3].u_sram.u_bank.b_peer_read u_mutant_ring.g_bank[3].u_sram.u_bank.b_read
connect -set u_original_ring.g_bank[3].u_sram.u_bank.b_peer_addr u_mutant_ring.g_bank[3].u_sram.u_bank.B_ADDR
connect -set u_original_ring.g_bank[3].u_sram.u_bank.b_peer_din u_mutant_ring.g_bank[3].u_sram.u_bank.B_DIN
connect -set u_mutant_ring.g_bank[3].u_sram.u_bank.a_peer_write u_original_ring.g_bank[3].u_sram.u_bank.a_write
connect -set u_mutant_ring.g_bank[3].u_sram.u_bank.a_peer_read u_original_ring.g_bank[3].u_sram.u_bank.a_read
connect -set u_mutant_ring.g_bank[3].u_sram.u_bank.a_peer_addr u_original_ring.g_bank[3].u_sram.u_bank.A_ADDR
connect -set u_mutant_ring.g_bank[3].u_sram.u_bank.a_peer_din u_original_ring.g_bank[3].u_sram.u_bank.A_DIN
connect -set u_mutant_ring.g_bank[3].u_sram.u_bank.b_peer_write u_original_ring.g_bank[3].u_sram.u_bank.b_write
connect -set u_mutant_ring.g_bank[3].u_sram.u_bank.b_peer_read u_original_ring.g_bank[3].u_sram.u_bank.b_read
connect -set u_mutant_ring.g_bank[3].u_sram.u_bank.b_peer_addr u_original_ring.g_bank[3].u_sram.u_bank.B_ADDR
connect -set u_mutant_ring.g_bank[3].u_sram.u_bank.b_peer_din u_original_ring.g_bank[3].u_sram.u_bank.B_DIN
connect -set u_mutant_ring.g_bank[4].u_sram.u_bank.a_stored_word u_original_ring.g_bank[4].u_sram.u_bank.a_stored_word
connect -set u_mutant_ring.g_bank[4].u_sram.u_bank.b_stored_word u_original_ring.g_bank[4].u_sram.u_bank.b_stored_word
connect -set u_original_ring.g_bank[4].u_sram.u_bank.a_peer_write u_mutant_ring.g_bank[4].u_sram.u_bank.a_write
connect -set u_original_ring.g_bank[4].u_sram.u_bank.a_peer_read u_mutant_ring.g_bank[4].u_sram.u_bank.a_read
connect -set u_original_ring.g_bank[4].u_sram.u_bank.a_peer_addr u_mutant_ring.g_bank[4].u_sram.u_bank.A_ADDR
connect -set u_original_ring.g_bank[4].u_sram.u_bank.a_peer_din u_mutant_ring.g_bank[4].u_sram.u_bank.A_DIN
connect -set u_original_ring.g_bank[4].u_sram.u_bank.b_peer_write u_mutant_ring.g_bank[4].u_sram.u_bank.b_write
connect -set u_original_ring.g_bank[4].u_sram.u_bank.b_peer_read u_mutant_ring.g_bank[4].u_sram.u_bank.b_read
connect -set u_original_ring.g_bank[4].u_sram.u_bank.b_peer_addr u_mutant_ring.g_bank[4].u_sram.u_bank.B_ADDR
connect -set u_original_ring.g_bank[4].u_sram.u_bank.b_peer_din u_mutant_ring.g_bank[4].u_sram.u_bank.B_DIN
connect -set u_mutant_ring.g_bank[4].u_sram.u_bank.a_peer_write u_original_ring.g_bank[4].u_sram.u_bank.a_write
connect -set u_mutant_ring.g_bank[4].u_sram.u_bank.a_peer_read u_original_ring.g_bank[4].u_sram.u_bank.a_read
connect -set u_mutant_ring.g_bank[4].u_sram.u_bank.a_peer_addr u_original_ring.g_bank[4].u_sram.u_bank.A_ADDR
connect -set u_mutant_ring.g_bank[4].u_sram.u_bank.a_peer_din u_original_ring.g_bank[4].u_sram.u_bank.A_DIN
connect -set u_mutant_ring.g_bank[4].u_sram.u_bank.b_peer_write u_original_ring.g_bank[4].u_sram.u_bank.b_write
connect -set u_mutant_ring.g_bank[4].u_sram.u_bank.b_peer_read u_original_ring.g_bank[4].u_sram.u_bank.b_read
connect -set u_mutant_ring.g_bank[4].u_sram.u_bank.b_peer_addr u_original_ring.g_bank[4].u_sram.u_bank.B_ADDR
connect -set u_mutant_ring.g_bank[4].u_sram.u_bank.b_peer_din u_original_ring.g_bank[4].u_sram.u_bank.B_DIN
connect -set u_mutant_ring.g_bank[5].u_sram.u_bank.a_stored_word u_original_ring.g_bank[5].u_sram.u_bank.a_stored_word
connect -set u_mutant_ring.g_bank[5].u_sram.u_bank.b_stored_word u_original_ring.g_bank[5].u_sram.u_bank.b_stored_word
connect -set u_original_ring.g_bank[5].u_sram.u_bank.a_peer_write u_mutant_ring.g_bank[5].u_sram.u_bank.a_write
connect -set u_original_ring.g_bank[5].u_sram.u_bank.a_peer_read u_mutant_ring.g_bank[5].u_sram.u_bank.a_read
connect -set u_original_ring.g_bank[5].u_sram.u_bank.a_peer_addr u_mutant_ring.g_bank[5].u_sram.u_bank.A_ADDR
connect -set u_original_ring.g_bank[5].u_sram.u_bank.a_peer_din u_mutant_ring.g_bank[5].u_sram.u_bank.A_DIN
connect -set u_original_ring.g_bank[5].u_sram.u_bank.b_peer_write u_mutant_ring.g_bank[5].u_sram.u_bank.b_write
connect -set u_original_ring.g_bank[5].u_sram.u_bank.b_peer_read u_mutant_ring.g_bank[5].u_sram.u_bank.b_read
connect -set u_original_ring.g_bank[5].u_sram.u_bank.b_peer_addr u_mutant_ring.g_bank[5].u_sram.u_bank.B_ADDR
connect -set u_original_ring.g_bank[5].u_sram.u_bank.b_peer_din u_mutant_ring.g_bank[5].u_sram.u_bank.B_DIN
connect -set u_mutant_ring.g_bank[5].u_sram.u_bank.a_peer_write u_original_ring.g_bank[5].u_sram.u_bank.a_write
connect -set u_mutant_ring.g_bank[5].u_sram.u_bank.a_peer_read u_original_ring.g_bank[5].u_sram.u_bank.a_read
connect -set u_mutant_ring.g_bank[5].u_sram.u_bank.a_peer_addr u_original_ring.g_bank[5].u_sram.u_bank.A_ADDR
connect -set u_mutant_ring.g_bank[5].u_sram.u_bank.a_peer_din u_original_ring.g_bank[5].u_sram.u_bank.A_DIN
connect -set u_mutant_ring.g_bank[5].u_sram.u_bank.b_peer_write u_original_ring.g_bank[5].u_sram.u_bank.b_write
connect -set u_mutant_ring.g_bank[5].u_sram.u_bank.b_peer_read u_original_ring.g_bank[5].u_sram.u_bank.b_read
connect -set u_mutant_ring.g_bank[5].u_sram.u_bank.b_peer_addr u_original_ring.g_bank[5].u_sram.u_bank.B_ADDR
connect -set u_mutant_ring.g_bank[5].u_sram.u_bank.b_peer_din u_original_ring.g_bank[5].u_sram.u_bank.B_DIN
cd ..
