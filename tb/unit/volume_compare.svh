// included by the engine benches after they set COMPARE_WORDS

typedef logic [31:0] words_t [COMPARE_WORDS];

// words that differ among the first count, the first four of them printed
function automatic int volume_mismatches(const ref words_t got, const ref words_t expect_words, input int count);
  int differing = 0;
  for (int word = 0; word < count; word++)
    if (got[word] !== expect_words[word]) begin
      if (differing < 4) $display("  word %0d: %h, expected %h", word, got[word], expect_words[word]);
      differing++;
    end
  return differing;
endfunction
