# Bank 0 clocked from the port

# Move the bank's read clock pin onto the clk_core port net, ahead of the root
# buffer, so that it is clocked far earlier than its read registers.
set block [ord::get_db_block]
set pin [[$block findInst {u_ring/g_bank\[0\].u_bank/u_macro}] findITerm clk1]
$pin disconnect
$pin connect [[$block findBTerm clk_core] getNet]
