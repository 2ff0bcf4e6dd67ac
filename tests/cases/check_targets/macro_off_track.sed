# Moves the first SRAM off the M4 track grid, by setting the last digit of its y to 1
0,/\(fakeram_256x128 + FIXED ( [0-9]* [0-9]*\)[0-9] )/s//\11 )/
