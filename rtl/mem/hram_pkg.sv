// HyperRAM burst arithmetic

package hram_pkg;

    // words of a burst, from the word that holds its first byte to the word
    // that holds its last, counted inside the 128-byte block
    function automatic logic [6:0] span_words(input logic [6:0] addr, input logic [6:0] len);
        logic [5:0] last_word;
        last_word = 6'(({1'b0, addr} + {1'b0, len}) >> 1);
        return 7'({1'b0, last_word} - {1'b0, addr[6:1]} + 7'd1);
    endfunction

endpackage
