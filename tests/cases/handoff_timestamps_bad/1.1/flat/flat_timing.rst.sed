# Another run time and ten times the peak memory
s/^(func fast( +-?[0-9]+\.[0-9]+){4} +)[0-9]+( +[0-9]+)$/\1999\30/
