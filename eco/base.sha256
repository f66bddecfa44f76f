6aaf545d7bc1ff8e4cd64ffd4a366342d9a3b1592b9fae39b3f2fdc309ea4339  build/layout/final.def
