VERSION 5.8 ;
MACRO test_block
  CLASS BLOCK ;
  SIZE 20.000 BY 40.000 ;
END test_block
END LIBRARY
