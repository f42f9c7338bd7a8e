# Another run time
s/^RUNTIME_S .*/RUNTIME_S 999/
