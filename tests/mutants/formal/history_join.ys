# one read word for both copies of a bank, and each copy's port held to its partner's
cd history_miter
connect -set u_mutant.g_bank[0].u_sram.u_bank.stored_word u_original.g_bank[0].u_sram.u_bank.stored_word
connect -set u_mutant.g_bank[1].u_sram.u_bank.stored_word u_original.g_bank[1].u_sram.u_bank.stored_word
connect -set u_original.g_bank[0].u_sram.u_bank.peer_write u_mutant.g_bank[0].u_sram.u_bank.write
connect -set u_original.g_bank[0].u_sram.u_bank.peer_addr u_mutant.g_bank[0].u_sram.u_bank.A_ADDR
connect -set u_original.g_bank[0].u_sram.u_bank.peer_din u_mutant.g_bank[0].u_sram.u_bank.A_DIN
connect -set u_mutant.g_bank[0].u_sram.u_bank.peer_write u_original.g_bank[0].u_sram.u_bank.write
connect -set u_mutant.g_bank[0].u_sram.u_bank.peer_addr u_original.g_bank[0].u_sram.u_bank.A_ADDR
connect -set u_mutant.g_bank[0].u_sram.u_bank.peer_din u_original.g_bank[0].u_sram.u_bank.A_DIN
connect -set u_original.g_bank[1].u_sram.u_bank.peer_write u_mutant.g_bank[1].u_sram.u_bank.write
connect -set u_original.g_bank[1].u_sram.u_bank.peer_addr u_mutant.g_bank[1].u_sram.u_bank.A_ADDR
connect -set u_original.g_bank[1].u_sram.u_bank.peer_din u_mutant.g_bank[1].u_sram.u_bank.A_DIN
connect -set u_mutant.g_bank[1].u_sram.u_bank.peer_write u_original.g_bank[1].u_sram.u_bank.write
connect -set u_mutant.g_bank[1].u_sram.u_bank.peer_addr u_original.g_bank[1].u_sram.u_bank.A_ADDR
connect -set u_mutant.g_bank[1].u_sram.u_bank.peer_din u_original.g_bank[1].u_sram.u_bank.A_DIN
cd ..
