VERSION 5.8 ;
MACRO cancan_tre
  CLASS BLOCK ;
  SIZE 696.33 BY 142.83 ;
END cancan_tre
END LIBRARY
