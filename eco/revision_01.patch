# metal revision 0x01: the read gate of ID bit 0 moves from its tie-low to the tie-high beside it
spare spare_revision_0_high
new revision_bit_0
disconnect u_axi_lite_slave._0382_/A
connect spare_revision_0_high/H revision_bit_0
connect u_axi_lite_slave._0382_/A revision_bit_0
