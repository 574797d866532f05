package sdram_tb_pkg;

  // contents of a word that was never written, so reads of fresh memory are checkable
  function automatic logic [31:0] fill_word(logic [24:0] addr);
    return {addr[6:0] ^ 7'h5a, addr};
  endfunction

endpackage
