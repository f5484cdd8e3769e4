# bad_four_state.sed : drops the reset of the stream output register
s/^      out_data <= '0;$/      out_data <= out_data;/
