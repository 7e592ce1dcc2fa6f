# The sleep controller's asleep flags lose their reset
/^      asleep <= '0;$/d
