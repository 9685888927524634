c00c2836ca7ab0be92acda2c756f241f999bba62ce3079450c1391b7c57a237e  release 1.3 final DEF
