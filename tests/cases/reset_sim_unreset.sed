# dec_valid left out of the reset of the output stage
/^ *dec_valid <= 1'b0;$/d
